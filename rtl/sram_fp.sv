// =============================================================================
// sram_fp.sv          Fingerprint cache macro, 256 x 128
// =============================================================================

module sram_fp (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .clk     (clk)
  );

endmodule
