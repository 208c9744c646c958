// =============================================================================
// fp_hash.sv          Segment fingerprint and payload CRC
// =============================================================================

module fp_hash
  import dwm_crc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,

  output logic         fp_valid,
  output logic [63:0]  fp_value,
  output logic [31:0]  fp_crc
);

  // XOR matrices
  localparam logic [16383:0] FP_DATA_MATRIX   = crc64_data_matrix(32);
  localparam logic [4095:0]  FP_STATE_MATRIX  = crc64_state_matrix();
  localparam logic [8191:0]  CRC_DATA_MATRIX  = crc32c_data_matrix(32);
  localparam logic [1023:0]  CRC_STATE_MATRIX = crc32c_state_matrix();

  // The state registers hold the complement of the running CRC, which is the
  // value after xorout. The constant that this adds to each beat equals the
  // offset of a one-beat CRC, so it is folded into the data term and a first
  // beat simply loads the term.
  localparam logic [63:0] FP_TERM_OFFSET  = crc64_data_offset(32);
  localparam logic [31:0] CRC_TERM_OFFSET = crc32c_data_offset(32);

  // ---------------------------------------------------------------------------
  // Data term
  // ---------------------------------------------------------------------------

  logic [63:0] fp_term_next;
  logic [31:0] crc_term_next;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fp_term_next[j] = ^(beat_data & FP_DATA_MATRIX[256*j +: 256]) ^ FP_TERM_OFFSET[j];
    end
    for (int j = 0; j < 32; j++) begin
      crc_term_next[j] = ^(beat_data & CRC_DATA_MATRIX[256*j +: 256]) ^ CRC_TERM_OFFSET[j];
    end
  end

  logic        term_clk;
  logic        term_valid_q;
  logic        term_first_q;
  logic        term_last_q;
  logic [63:0] fp_term_q;
  logic [31:0] crc_term_q;

  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    fp_term_q    <= fp_term_next;
    crc_term_q   <= crc_term_next;
    term_first_q <= beat_first;
    term_last_q  <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      term_valid_q <= 1'b0;
    else
      term_valid_q <= beat_valid;
  end

  // ---------------------------------------------------------------------------
  // State fold
  // ---------------------------------------------------------------------------

  logic        state_clk;
  logic        fp_valid_q;
  logic [63:0] fp_state_q;
  logic [31:0] crc_state_q;
  logic [63:0] fp_fold;
  logic [31:0] crc_fold;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fp_fold[j] = ^(fp_state_q & FP_STATE_MATRIX[64*j +: 64]);
    end
    for (int j = 0; j < 32; j++) begin
      crc_fold[j] = ^(crc_state_q & CRC_STATE_MATRIX[32*j +: 32]);
    end
  end

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (term_valid_q),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (term_first_q) begin
      fp_state_q  <= fp_term_q;
      crc_state_q <= crc_term_q;
    end else begin
      fp_state_q  <= fp_fold ^ fp_term_q;
      crc_state_q <= crc_fold ^ crc_term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fp_valid_q <= 1'b0;
    else
      fp_valid_q <= term_valid_q & term_last_q;
  end

  // Outputs
  assign fp_valid = fp_valid_q;
  assign fp_value = fp_state_q;
  assign fp_crc   = crc_state_q;

endmodule
