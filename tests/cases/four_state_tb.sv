// =============================================================================
// four_state_tb.sv    Unknown values on dwm_top control outputs
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 4;

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 clk = !clk;
  always #5.0 apb_clk = !apb_clk;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk) apb_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = 8'd0;
  wire  [7:0]   scan_out;

  logic         lane_valid  [2] = '{1'b0, 1'b0};
  logic         lane_first  [2] = '{1'b0, 1'b0};
  logic [255:0] lane_data   [2] = '{256'd0, 256'd0};
  logic [23:0]  lane_handle [2] = '{24'd0, 24'd0};
  wire          lane_ready  [2];

  wire          link_tx_valid;
  wire          link_tx_sof;
  wire          link_tx_eof;
  wire  [255:0] link_tx_data;
  logic         link_rx_valid = 1'b0;
  logic [63:0]  link_rx_data  = 64'd0;

  wire          rc_req_valid;
  logic         rc_req_ready  = 1'b1;
  wire  [1:0]   rc_req_op;
  wire  [23:0]  rc_req_handle;
  wire  [23:0]  rc_req_target;
  logic         rc_ack_valid  = 1'b0;
  logic         rc_ack_sync   = 1'b0;

  wire          cpl_valid;
  wire          cpl_lane;
  wire          cpl_dedup;
  wire          cpl_error;
  wire  [23:0]  cpl_handle;

  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = 12'd0;
  logic [31:0]  apb_pwdata    = 32'd0;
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
    .lane0_valid   (lane_valid[0]),
    .lane0_first   (lane_first[0]),
    .lane0_ready   (lane_ready[0]),
    .lane0_data    (lane_data[0]),
    .lane0_handle  (lane_handle[0]),
    .lane1_valid   (lane_valid[1]),
    .lane1_first   (lane_first[1]),
    .lane1_ready   (lane_ready[1]),
    .lane1_data    (lane_data[1]),
    .lane1_handle  (lane_handle[1]),
    .link_tx_valid (link_tx_valid),
    .link_tx_sof   (link_tx_sof),
    .link_tx_eof   (link_tx_eof),
    .link_tx_data  (link_tx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .rc_req_valid  (rc_req_valid),
    .rc_req_ready  (rc_req_ready),
    .rc_req_op     (rc_req_op),
    .rc_req_handle (rc_req_handle),
    .rc_req_target (rc_req_target),
    .rc_ack_valid  (rc_ack_valid),
    .rc_ack_sync   (rc_ack_sync),
    .cpl_valid     (cpl_valid),
    .cpl_lane      (cpl_lane),
    .cpl_dedup     (cpl_dedup),
    .cpl_error     (cpl_error),
    .cpl_handle    (cpl_handle),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------

  // The input reset rises after edge RESET_CYCLES and the synchronizer
  // releases two edges later. The counters lag by one edge when sampled.
  localparam int FIRST_CYCLE_EDGE = RESET_CYCLES + 2;

  int core_edges = 0;
  int apb_edges  = 0;
  int cycle;
  int apb_cycle;

  assign cycle     = core_edges - FIRST_CYCLE_EDGE;
  assign apb_cycle = apb_edges - FIRST_CYCLE_EDGE;

  // ---------------------------------------------------------------------------
  // Unknown value monitor
  // ---------------------------------------------------------------------------

  // Only control outputs are watched. The data outputs link_tx_data,
  // rc_req_handle, rc_req_target, cpl_handle and apb_prdata are defined only
  // while their valid or phase signal is asserted, so they are left out.
  localparam int CORE_SIGNALS = 12;
  localparam int APB_SIGNALS  = 2;
  localparam int SIGNALS      = CORE_SIGNALS + APB_SIGNALS;
  localparam int PHASES       = 3;

  localparam int IDLE_END   = 3000;
  localparam int LINK_START = 1029;

  string signal_name [SIGNALS] = '{
    "lane0_ready", "lane1_ready", "link_tx_valid", "link_tx_sof",
    "link_tx_eof", "rc_req_valid", "rc_req_op", "cpl_valid", "cpl_lane",
    "cpl_dedup", "cpl_error", "scan_out", "apb_pready", "apb_pslverr"
  };
  string phase_name [PHASES] = '{"startup", "link bring-up", "traffic"};

  bit start_unknown = 1'b0;
  int unknown_count [SIGNALS][PHASES];
  int first_unknown [SIGNALS][PHASES];
  int sampled       [PHASES];

  initial begin
    for (int s = 0; s < SIGNALS; s++)
      for (int p = 0; p < PHASES; p++) begin
        unknown_count[s][p] = 0;
        first_unknown[s][p] = -1;
      end
    for (int p = 0; p < PHASES; p++)
      sampled[p] = 0;
  end

  function automatic int phase_of(input int at);
    if (at < LINK_START)
      return 0;
    if (at < IDLE_END)
      return 1;
    return 2;
  endfunction

  function automatic void record(input int signal, input bit unknown, input int at);
    int phase;
    phase = phase_of(cycle);
    if (unknown) begin
      if (unknown_count[signal][phase] == 0)
        first_unknown[signal][phase] = at;
      unknown_count[signal][phase]++;
    end
  endfunction

  // Sampling at the rising edge reads the value held in the cycle just ended.
  // The first edge also confirms that the outputs start unknown.
  always @(posedge clk) begin
    if (core_edges == 0)
      start_unknown = $isunknown({lane_ready[0], lane_ready[1], link_tx_valid, rc_req_valid, cpl_valid});
    if (cycle >= 0) begin
      sampled[phase_of(cycle)]++;
      record(0,  $isunknown(lane_ready[0]), cycle);
      record(1,  $isunknown(lane_ready[1]), cycle);
      record(2,  $isunknown(link_tx_valid), cycle);
      record(3,  $isunknown(link_tx_sof),   cycle);
      record(4,  $isunknown(link_tx_eof),   cycle);
      record(5,  $isunknown(rc_req_valid),  cycle);
      record(6,  $isunknown(rc_req_op),     cycle);
      record(7,  $isunknown(cpl_valid),     cycle);
      record(8,  $isunknown(cpl_lane),      cycle);
      record(9,  $isunknown(cpl_dedup),     cycle);
      record(10, $isunknown(cpl_error),     cycle);
      record(11, $isunknown(scan_out),      cycle);
    end
    core_edges <= core_edges + 1;
  end

  always @(posedge apb_clk) begin
    if (apb_cycle >= 0 && cycle >= 0) begin
      record(12, $isunknown(apb_pready),  apb_cycle);
      record(13, $isunknown(apb_pslverr), apb_cycle);
    end
    apb_edges <= apb_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Link partner
  // ---------------------------------------------------------------------------

  localparam logic [15:0] CREDIT_GRANT = 16'd4096;
  localparam int          REPLY_DELAY  = 4;

  // Icarus has no field access on queue elements, so due cycles and data
  // are kept in two queues side by side.
  int          partner_due  [$];
  logic [63:0] partner_data [$];
  int          init_cycle    = -1;
  int          data_frames   = 0;
  int          ref_frames    = 0;
  logic [15:0] frame_seq;
  bit          in_data_frame = 1'b0;

  function automatic void partner_push(input int due, input logic [63:0] data);
    partner_due.push_back(due);
    partner_data.push_back(data);
  endfunction

  always @(posedge clk) begin
    if (cycle >= 0 && link_tx_valid === 1'b1) begin
      if (link_tx_sof === 1'b1) begin
        case (link_tx_data[3:0])
          4'd3: begin
            if (init_cycle < 0)
              init_cycle = cycle;
            partner_push(cycle + REPLY_DELAY,
                         {16'd0, link_tx_data[23:8] - 16'd1, CREDIT_GRANT,
                          link_tx_data[31:24], 8'h04});
          end
          4'd1: begin
            data_frames++;
            frame_seq     = link_tx_data[23:8];
            in_data_frame = 1'b1;
          end
          4'd2: begin
            ref_frames++;
            partner_push(cycle + 1, {32'd0, link_tx_data[23:8], 16'h0001});
          end
          default: ;
        endcase
      end else if (link_tx_eof === 1'b1 && in_data_frame) begin
        in_data_frame = 1'b0;
        partner_push(cycle + 1, {32'd0, frame_seq, 16'h0001});
        partner_push(cycle + 1, {32'd0, 16'd17, 16'h0002});
      end
    end

    if (partner_due.size() != 0 && partner_due[0] <= cycle) begin
      link_rx_valid <= 1'b1;
      link_rx_data  <= partner_data.pop_front();
      void'(partner_due.pop_front());
    end else begin
      link_rx_valid <= 1'b0;
      link_rx_data  <= 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Metadata engine
  // ---------------------------------------------------------------------------

  localparam int ACK_DELAY = 3;

  int engine_due  [$];
  bit engine_sync [$];
  int sync_requests  = 0;
  int frame_requests = 0;

  always @(posedge clk) begin
    if (cycle >= 0 && rc_req_valid === 1'b1 && rc_req_ready) begin
      if (rc_req_op === 2'd2)
        sync_requests++;
      else
        frame_requests++;
      engine_due.push_back(cycle + ACK_DELAY);
      engine_sync.push_back(rc_req_op === 2'd2);
    end

    if (engine_due.size() != 0 && engine_due[0] <= cycle) begin
      rc_ack_valid <= 1'b1;
      rc_ack_sync  <= engine_sync.pop_front();
      void'(engine_due.pop_front());
    end else begin
      rc_ack_valid <= 1'b0;
      rc_ack_sync  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  int completions       = 0;
  int dedup_completions = 0;
  int error_completions = 0;

  always @(posedge clk) begin
    if (cycle >= 0 && cpl_valid === 1'b1) begin
      completions++;
      if (cpl_dedup === 1'b1)
        dedup_completions++;
      if (cpl_error !== 1'b0)
        error_completions++;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane sources
  // ---------------------------------------------------------------------------

  int ready_cycle = -1;

  always @(posedge clk)
    if (cycle >= 0 && ready_cycle < 0 && lane_ready[0] === 1'b1 && lane_ready[1] === 1'b1)
      ready_cycle = cycle;

  function automatic logic [255:0] beat_pattern(input logic [7:0] content, input int beat);
    logic [255:0] word;
    for (int k = 0; k < 32; k++)
      word[8*k +: 8] = content * 8'd37 + 8'(beat * 32 + k);
    return word;
  endfunction

  task automatic send_segment(input int lane, input logic [23:0] handle, input logic [7:0] content);
    for (int beat = 0; beat < 16; beat++) begin
      lane_valid[lane]  <= 1'b1;
      lane_first[lane]  <= beat == 0;
      lane_data[lane]   <= beat_pattern(content, beat);
      lane_handle[lane] <= beat == 0 ? handle : 24'd0;
      do
        @(posedge clk);
      while (lane_ready[lane] !== 1'b1);
    end
    lane_valid[lane] <= 1'b0;
    lane_first[lane] <= 1'b0;
    lane_data[lane]  <= 256'd0;
  endtask

  // ---------------------------------------------------------------------------
  // APB host
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h00C;

  localparam logic [31:0] ID_REV_A = 32'h4457_4D0A;
  localparam logic [31:0] ID_REV_B = 32'h4457_4D0B;

  task automatic apb_read(input logic [11:0] address, output logic error, output logic [31:0] data);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    error = apb_pslverr;
    data  = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 12'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  localparam int TRAFFIC_LIMIT = 3000;
  localparam int DRAIN_CYCLES  = 300;

  localparam int WAVE1_SEGMENTS = 4;
  localparam int WAVE2_SEGMENTS = 4;
  localparam int WAVE2_REFS     = 3;

  // With ACK_RULE at its reset value, rev B sends the second copy of the
  // shared new segment in full, because it matches the window entry of the
  // first. The repeats stay references, since wave 1 is acknowledged before
  // wave 2 starts.
  localparam int WAVE2_REFS_REV_B = 2;

  bit          traffic_done = 1'b0;
  logic        mapped_error;
  logic        unmapped_error;
  logic [31:0] id_value;
  logic [31:0] read_data;

  initial begin
    wait (cycle == IDLE_END);

    // Four different segments, two per lane
    fork
      begin
        send_segment(0, 24'h000011, 8'd1);
        send_segment(0, 24'h000012, 8'd2);
      end
      begin
        send_segment(1, 24'h000021, 8'd3);
        send_segment(1, 24'h000022, 8'd4);
      end
    join
    wait (completions == WAVE1_SEGMENTS);

    // Repeats hit the cache, and the shared new segment hits the window
    fork
      begin
        send_segment(0, 24'h000013, 8'd1);
        send_segment(0, 24'h000014, 8'd5);
      end
      begin
        send_segment(1, 24'h000023, 8'd3);
        send_segment(1, 24'h000024, 8'd5);
      end
    join
    wait (completions == WAVE1_SEGMENTS + WAVE2_SEGMENTS);
    traffic_done = 1'b1;
  end

  initial begin
    logic error;
    wait (cycle == IDLE_END);
    @(posedge apb_clk);
    apb_read(ADDR_ID, error, id_value);
    mapped_error = error;
    apb_read(ADDR_UNMAPPED, error, read_data);
    unmapped_error = error;
    apb_read(ADDR_STATUS, error, read_data);
    mapped_error = mapped_error | error;
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  int wave2_refs;

  initial begin
    wait (cycle == IDLE_END);
    fork
      wait (traffic_done);
      wait (cycle == IDLE_END + TRAFFIC_LIMIT);
    join_any
    repeat (DRAIN_CYCLES) @(posedge clk);
    wave2_refs = id_value === ID_REV_B ? WAVE2_REFS_REV_B : WAVE2_REFS;

    $display("four_state: data outputs not checked: link_tx_data, rc_req_handle, rc_req_target, cpl_handle, apb_prdata");
    $display("four_state: first INIT header in cycle %0d, lanes ready in cycle %0d", init_cycle, ready_cycle);
    $display("four_state: ID %h", id_value);
    $display("four_state: %0d data and %0d reference frames, %0d completions, %0d with dedup",
             data_frames, ref_frames, completions, dedup_completions);

    // Unknown values by signal and phase
    for (int s = 0; s < SIGNALS; s++)
      for (int p = 0; p < PHASES; p++)
        check(unknown_count[s][p] == 0,
              $sformatf("%s unknown in %0d cycles of the %s phase, first in %s cycle %0d",
                        signal_name[s], unknown_count[s][p], phase_name[p],
                        s < CORE_SIGNALS ? "core" : "APB", first_unknown[s][p]));

    // Scenario reached
    check(start_unknown, "control outputs known before the first edge");
    for (int p = 0; p < PHASES; p++)
      check(sampled[p] > 0, $sformatf("no cycle sampled in the %s phase", phase_name[p]));
    check(init_cycle == LINK_START, $sformatf("first INIT header in cycle %0d, expected %0d", init_cycle, LINK_START));
    check(ready_cycle >= 0 && ready_cycle < IDLE_END, "lanes not ready before traffic");
    check(sync_requests == 1, $sformatf("%0d SYNC requests, expected 1", sync_requests));
    check(traffic_done, $sformatf("%0d of %0d segments completed", completions, WAVE1_SEGMENTS + WAVE2_SEGMENTS));
    check(id_value === ID_REV_A || id_value === ID_REV_B, $sformatf("ID reads %h, no known revision", id_value));
    check(dedup_completions == wave2_refs,
          $sformatf("%0d reference completions, expected %0d", dedup_completions, wave2_refs));
    check(error_completions == 0, $sformatf("%0d completions with cpl_error", error_completions));
    check(frame_requests == completions,
          $sformatf("%0d frame requests for %0d completions", frame_requests, completions));
    check(mapped_error === 1'b0 && unmapped_error === 1'b1, "apb_pslverr wrong on the APB reads");

    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
