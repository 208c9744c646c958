// =============================================================================
// icg_lvt_model.v     LVT clock gate mapped to the RVT simulation model
// =============================================================================

// The platform ships simulation models of the RVT cells only. The LVT clock
// gate has the same function, so simulation uses the RVT model unchanged.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
