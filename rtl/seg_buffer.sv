// =============================================================================
// seg_buffer.sv       Eight-segment buffer of one lane
// =============================================================================

module seg_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [2:0]   wr_slot,
  input  logic [3:0]   wr_beat,
  input  logic [255:0] wr_data,

  input  logic         rd_en,
  input  logic [2:0]   rd_slot,
  input  logic [3:0]   rd_beat,
  output logic [255:0] rd_data
);

  // Macros, 64 bits each
  logic [255:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_seg u_sram (
      .clk   (clk),
      .wen   (wr_en),
      .waddr ({wr_slot, wr_beat}),
      .wdata (wr_data[64*m +: 64]),
      .ren   (rd_en),
      .raddr ({rd_slot, rd_beat}),
      .rdata (macro_rdata[64*m +: 64])
    );
  end

  // Read register
  logic         rd_valid_q;
  logic         rd_clk;
  logic [255:0] rd_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid_q <= 1'b0;
    else
      rd_valid_q <= rd_en;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_valid_q),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= macro_rdata;
  end

  assign rd_data = rd_data_q;

endmodule
