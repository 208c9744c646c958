// =============================================================================
// reset_sync.sv       Reset synchronizer with active-high output
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The reset passes as data, so assertion is synchronous as well as release
  sync_cell u_sync (
    .clk (clk),
    .d   (!rst_n),
    .q   (rst)
  );

endmodule
