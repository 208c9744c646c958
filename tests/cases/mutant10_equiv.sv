// ======================================================================
//  mutant10_equiv.sv         proof case for rev B's surviving mutant 10
// ======================================================================
//
// The sign-off mutants check of rev B (signoff-6) left mutant 10: bit 8 of
// 'ack - frame' stuck at 0 at the A input of the unsigned compare
// '16'(ack - frame) < 16'h8000' in cpl_unit (function covers). The compare
// is one cell, and the mutant changes only that cell's input, so the
// mutant is equivalent when the cell's output is the same for every
// input. tests/mutant_proofs.sh proves 'same' for BIT = 8, and sees the
// proof fail for BIT = 15, the one bit that the compare reads.
module mutant10_equiv #(parameter int BIT = 8) (
  input  logic [15:0] ack,
  input  logic [15:0] frame,
  output logic        same
);
  logic [15:0] diff, mutated;
  assign diff    = 16'(ack - frame);
  assign mutated = diff & ~(16'(1) << BIT);
  assign same    = (diff < 16'h8000) == (mutated < 16'h8000);
endmodule
