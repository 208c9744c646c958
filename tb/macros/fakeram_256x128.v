// =============================================================================
// fakeram_256x128.v   Behavioral model of the 256 x 128 SRAM macro
// =============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [127:0] wd_in,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [127:0] mem [0:255];
  integer     word;

  // An unknown enable or address corrupts the whole array, as a real macro
  // may. A read without ce_in returns unknown data.
  always @(posedge clk) begin
    if (^ce_in === 1'bx) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
