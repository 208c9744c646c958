// =============================================================================
// decide_frame_counter.sv  Status counter of decided frames
// =============================================================================

module decide_frame_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  increment,
  output logic [31:0] count
);

  // The low byte adds the increment. Every higher byte is incremented from its
  // register and taken when all bytes below it carry, so no carry ripples
  // through more than one byte in a cycle.
  logic [8:0]      low_sum;
  logic [3:1]      carry;
  logic [3:0][7:0] byte_next;

  assign low_sum      = {1'b0, count[7:0]} + {7'd0, increment};
  assign carry[1]     = low_sum[8];
  assign byte_next[0] = low_sum[7:0];

  for (genvar k = 1; k < 4; k++) begin : g_byte
    logic [7:0] value;
    logic [7:0] plus_one;

    assign value        = count[8*k +: 8];
    assign plus_one     = value + 8'd1;
    assign byte_next[k] = carry[k] ? plus_one : value;

    if (k < 3) begin : g_carry
      assign carry[k + 1] = carry[k] && (&value);
    end
  end

  logic count_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (rst || (increment != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= 32'd0;
    end else begin
      count <= byte_next;
    end
  end

endmodule
