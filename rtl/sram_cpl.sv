// =============================================================================
// sram_cpl.sv         Completion record macro, 256 x 34
// =============================================================================

module sram_cpl (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  fakeram7_256x34 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .clk     (clk)
  );

endmodule
