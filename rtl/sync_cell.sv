// =============================================================================
// sync_cell.sv        Two-flop synchronizer
// =============================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on either stage, because the reset inputs themselves pass
  // through this cell.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
