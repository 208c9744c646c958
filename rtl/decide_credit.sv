// =============================================================================
// decide_credit.sv    Link credit counter with precomputed thresholds
// =============================================================================

module decide_credit (
  input  logic        clk,
  input  logic        rst,

  input  logic        credit_add,
  input  logic        credit_load,
  input  logic [15:0] credit_count,

  input  logic        decide0,
  input  logic        decide1,
  input  logic        hit0,
  input  logic        hit1,

  output logic        has_1,
  output logic        has_2,
  output logic        has_17,
  output logic        has_18,
  output logic        has_34
);

  // The decide cycle compares against registered thresholds only. The next
  // count and its thresholds are formed for every possible charge from the
  // updated base, and the decisions select one of them at the end of the cycle.
  localparam int CHARGES = 6;
  localparam int LEVELS  = 5;

  // Charge c and level l are the 16-bit fields c and l, counted from the right
  localparam logic [16*CHARGES-1:0] CHARGE = {16'd34, 16'd18, 16'd2, 16'd17, 16'd1, 16'd0};
  localparam logic [16*LEVELS-1:0]  LEVEL  = {16'd34, 16'd18, 16'd17, 16'd2, 16'd1};

  logic [15:0] credits;
  logic [15:0] start;
  logic [15:0] returned;
  logic [16:0] sum;
  logic        saturated;
  logic [7:0]  low_sum;
  logic        high_set;

  // A load replaces the count, a CREDIT message adds to it
  assign start     = credit_load ? 16'd0 : credits;
  assign returned  = (credit_add || credit_load) ? credit_count : 16'd0;
  assign sum       = {1'b0, start} + {1'b0, returned};
  assign saturated = sum[16];

  // Every threshold is below 128, so the thresholds need only a 7-bit sum and
  // whether either high part is set, not the full carry chain.
  assign low_sum  = {1'b0, start[6:0]} + {1'b0, returned[6:0]};
  assign high_set = low_sum[7] || (|start[15:7]) || (|returned[15:7]);

  // ---------------------------------------------------------------------------
  // Candidates per charge
  // ---------------------------------------------------------------------------

  // Each candidate is one three-input sum, so the return and the charge do not
  // ripple one after the other. Returned credits saturate at 16 bits.
  logic [CHARGES-1:0][15:0]       remain;
  logic [CHARGES-1:0][LEVELS-1:0] enough;

  for (genvar c = 0; c < CHARGES; c++) begin : g_charge
    logic [15:0] charge_value;
    logic [15:0] difference;

    assign charge_value = CHARGE[16*c +: 16];

    if (c == 0) begin : g_none
      assign difference = sum[15:0];
    end else begin : g_some
      assign difference = start + returned - charge_value;
    end

    assign remain[c] = saturated ? (16'hFFFF - charge_value) : difference;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      logic [6:0] threshold;

      assign threshold    = 7'(charge_value + LEVEL[16*l +: 16]);
      assign enough[c][l] = high_set || (low_sum[6:0] >= threshold[6:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Charge select
  // ---------------------------------------------------------------------------

  logic [CHARGES-1:0] charge;

  assign charge[0] = !decide0;
  assign charge[1] = decide0 && !decide1 && hit0;
  assign charge[2] = decide0 && !decide1 && !hit0;
  assign charge[3] = decide1 && hit0 && hit1;
  assign charge[4] = decide1 && (hit0 != hit1);
  assign charge[5] = decide1 && !hit0 && !hit1;

  logic [15:0]       credits_next;
  logic [LEVELS-1:0] has_next;

  always_comb begin
    credits_next = '0;
    has_next     = '0;
    for (int c = 0; c < CHARGES; c++) begin
      credits_next = credits_next | ({16{charge[c]}} & remain[c]);
      has_next     = has_next | ({LEVELS{charge[c]}} & enough[c]);
    end
  end

  logic [LEVELS-1:0] has_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      has_q   <= '0;
    end else begin
      credits <= credits_next;
      has_q   <= has_next;
    end
  end

  assign has_1  = has_q[0];
  assign has_2  = has_q[1];
  assign has_17 = has_q[2];
  assign has_18 = has_q[3];
  assign has_34 = has_q[4];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!charge[1] || has_1);
      assert (!charge[2] || has_17);
      assert (!charge[3] || has_2);
      assert (!charge[4] || has_18);
      assert (!charge[5] || has_34);
    end
  end

endmodule
