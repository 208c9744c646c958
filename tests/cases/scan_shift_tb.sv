// =============================================================================
// scan_shift_tb.sv    Shift patterns through every dwm_top scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int RESET_CYCLES = 8;
  localparam int WALKING_CYCLES  = 64;
  localparam int EXTRA_CYCLES = 64;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // apb_clk lags clk by 3 ns so that the two domains never share an edge.
  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  always #5 clk = !clk;
  initial begin
    #3;
    forever #5 apb_clk = !apb_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         scan_en  = 1'b1;
  logic [7:0]   scan_in  = 8'd0;
  wire  [7:0]   scan_out;

  wire          lane0_ready;
  wire          lane1_ready;
  wire          link_tx_valid;
  wire          link_tx_sof;
  wire          link_tx_eof;
  wire  [255:0] link_tx_data;
  wire          rc_req_valid;
  wire  [1:0]   rc_req_op;
  wire  [23:0]  rc_req_handle;
  wire  [23:0]  rc_req_target;
  wire          cpl_valid;
  wire          cpl_lane;
  wire          cpl_dedup;
  wire          cpl_error;
  wire  [23:0]  cpl_handle;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  dwm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane0_valid   (1'b0),
    .lane0_first   (1'b0),
    .lane0_ready   (lane0_ready),
    .lane0_data    (256'd0),
    .lane0_handle  (24'd0),
    .lane1_valid   (1'b0),
    .lane1_first   (1'b0),
    .lane1_ready   (lane1_ready),
    .lane1_data    (256'd0),
    .lane1_handle  (24'd0),
    .link_tx_valid (link_tx_valid),
    .link_tx_sof   (link_tx_sof),
    .link_tx_eof   (link_tx_eof),
    .link_tx_data  (link_tx_data),
    .link_rx_valid (1'b0),
    .link_rx_data  (64'd0),
    .rc_req_valid  (rc_req_valid),
    .rc_req_ready  (1'b0),
    .rc_req_op     (rc_req_op),
    .rc_req_handle (rc_req_handle),
    .rc_req_target (rc_req_target),
    .rc_ack_valid  (1'b0),
    .rc_ack_sync   (1'b0),
    .cpl_valid     (cpl_valid),
    .cpl_lane      (cpl_lane),
    .cpl_dedup     (cpl_dedup),
    .cpl_error     (cpl_error),
    .cpl_handle    (cpl_handle),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  int    length     [CHAINS];
  int    inversions [CHAINS];
  string clock      [CHAINS];
  bit    present    [CHAINS];
  int    longest = 0;

  initial begin
    string path;
    int    file;
    int    index;
    int    count;
    string name;
    int    flops;
    int    inverters;

    foreach (present[c]) present[c] = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %s %d %d\n", index, name, flops, inverters);
      if (count != 4) break;
      if (index < 0 || index >= CHAINS) begin
        $display("scan_shift: chain %0d has no scan port", index);
        continue;
      end
      length[index]     = flops;
      inversions[index] = inverters;
      clock[index]      = name;
      present[index]    = 1'b1;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Each chain sees a walking one, a walking zero and then its own
  // pseudo-random stream, so that crossed chains of equal length differ.
  int stream_cycles;
  bit stream [];

  function automatic int walking_position(int chain);
    return 8 + 3 * chain;
  endfunction

  function automatic bit pattern_bit(int chain, int cycle);
    return stream[chain * stream_cycles + cycle];
  endfunction

  task automatic build_patterns();
    int unsigned state;
    stream_cycles = 2 * WALKING_CYCLES + longest + EXTRA_CYCLES;
    stream = new[CHAINS * stream_cycles];
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
      for (int n = 0; n < stream_cycles; n++) begin
        if (n < WALKING_CYCLES) begin
          stream[c * stream_cycles + n] = (n == walking_position(c));
        end else if (n < 2 * WALKING_CYCLES) begin
          stream[c * stream_cycles + n] = (n != WALKING_CYCLES + walking_position(c));
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[c * stream_cycles + n] = state[31];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // scan_in is driven and scan_out sampled at the falling edge. After k
  // rising edges, scan_out holds the bit that entered at edge k - length.
  bit   shifting = 1'b0;
  int   edges          [2] = '{0, 0};
  int   walking_errors [CHAINS];
  int   random_errors  [CHAINS];
  int   walking_lag    [CHAINS];
  logic previous       [CHAINS];

  function automatic int domain_of(int chain);
    if (clock[chain] == "clk") return 0;
    if (clock[chain] == "apb_clk") return 1;
    return -1;
  endfunction

  task automatic shift_step(int domain);
    int   taken;
    int   n;
    logic expected;
    logic observed;
    taken = edges[domain];
    for (int c = 0; c < CHAINS; c++) begin
      if (!present[c] || length[c] == 0 || domain_of(c) != domain) continue;

      n = taken - length[c];
      observed = scan_out[c];
      if (n >= 0 && n < stream_cycles) begin
        expected = pattern_bit(c, n) ^ inversions[c][0];
        if (observed !== expected) begin
          if (n < 2 * WALKING_CYCLES) walking_errors[c]++;
          else                        random_errors[c]++;
        end
      end

      // First edge of the walking one, whatever the polarity
      if (walking_lag[c] < 0 && taken > walking_position(c) && taken <= WALKING_CYCLES + length[c]
          && !$isunknown(observed) && !$isunknown(previous[c]) && observed != previous[c])
        walking_lag[c] = taken - walking_position(c);
      previous[c] = observed;

      if (taken < stream_cycles) scan_in[c] = pattern_bit(c, taken);
      else                       scan_in[c] = 1'b0;
    end
  endtask

  always @(posedge clk)     if (shifting) edges[0]++;
  always @(posedge apb_clk) if (shifting) edges[1]++;
  always @(negedge clk)     if (shifting) shift_step(0);
  always @(negedge apb_clk) if (shifting) shift_step(1);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      walking_errors[c] = 0;
      random_errors[c]  = 0;
      walking_lag[c]    = -1;
      previous[c]       = 1'bx;
    end
    build_patterns();

    // Reset pulse, then the synchronizers settle
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge apb_clk);

    // Start between edges, ahead of the next clk edge
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++)
      if (present[c] && length[c] > 0) scan_in[c] = pattern_bit(c, 0);
    shifting = 1'b1;
    repeat (stream_cycles + longest + 2) @(posedge clk);
    @(negedge apb_clk);
    shifting = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!present[c]) begin
        $display("chain %0d: missing from the chain table", c);
        failed += 2;
      end else if (length[c] == 0 || domain_of(c) < 0) begin
        $display("chain %0d: broken or on clock '%s'", c, clock[c]);
        failed += 2;
      end else begin
        $display("chain %0d: %-7s %5d flops, %5d inversions, walking one after %0d, %0d walking and %0d random mismatches",
                 c, clock[c], length[c], inversions[c], walking_lag[c], walking_errors[c], random_errors[c]);
        if (walking_errors[c] == 0) passed++; else failed++;
        if (random_errors[c] == 0) passed++; else failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
