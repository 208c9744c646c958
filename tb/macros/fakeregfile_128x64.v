// =============================================================================
// fakeregfile_128x64.v  Behavioral model of the 128 x 64 1R1W macro
// =============================================================================

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];
  integer    word;

  // Write port, masked per bit
  always @(posedge wclk) begin
    if (^wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port. A read of the word written at the same edge returns the old
  // data. A cycle without ren_in leaves unknown data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
