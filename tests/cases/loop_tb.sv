// =============================================================================
// loop_tb.sv          Crossing loop under core and APB resets
// =============================================================================

`timescale 1ns/1ps

module loop_tb;

  // ---------------------------------------------------------------------------
  // Run length and limits
  // ---------------------------------------------------------------------------

  localparam int      CORE_RESETS    = 2000;
  localparam int      LONG_EVERY     = 10;
  localparam realtime RESET_MIN      = 4.0;
  localparam realtime RESET_MAX      = 20.0;
  localparam realtime LONG_RESET_MIN = 100.0;
  localparam realtime LONG_RESET_MAX = 300.0;
  localparam realtime APB_RESET_MIN  = 40.0;
  localparam realtime APB_RESET_MAX  = 80.0;
  localparam realtime POWER_UP_MIN   = 200.0;
  localparam realtime POWER_UP_MAX   = 400.0;
  localparam realtime GAP_MIN        = 30.0;
  localparam realtime GAP_MAX        = 300.0;
  localparam realtime WIRE_BOUND     = 1.0;
  localparam realtime RESET_CLEAR    = 3.0;
  localparam realtime READ_AGE       = 60.0;
  localparam realtime LOOP_LATENCY   = 60.0;
  localparam int      SHOWN_FAILURES = 5;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h2545_F491;

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform in [low, high] to the picosecond
  function automatic realtime random_time(input realtime low, input realtime high);
    int unsigned span;
    span = $rtoi((high - low) * 1000.0) + 1;
    return low + (random_word() % span) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5;
    end
  end

  // The first rising edge of apb_clk, 5.3 ns unless +apb_phase= gives one.
  // A whole number of nanoseconds would put both clocks' edges in one time
  // step and make the captures races.
  realtime apb_phase = 5.3;

  initial begin
    if ($value$plusargs("apb_phase=%f", apb_phase))
      $display("loop_cdc: apb_clk phase %0.3f ns", apb_phase);
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
      #5.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rst;
  logic apb_rst;

  reset_sync u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_apb_reset (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  // ---------------------------------------------------------------------------
  // Core side counts
  // ---------------------------------------------------------------------------

  logic [31:0] data_count = 32'd0;
  logic [31:0] ref_count  = 32'd0;
  logic        crc_error  = 1'b0;
  logic        segment_dropped0 = 1'b0;
  logic        segment_dropped1 = 1'b0;
  logic [3:0]  flags = 4'd0;

  // Counts advance by large random steps, so that a mix of two snapshots
  // almost never equals a value that the core held. In a core reset they
  // clear like the counters in decide, and the flags show CLEARING alone.
  always @(posedge clk) begin
    if (rst) begin
      data_count <= 32'd0;
      ref_count  <= 32'd0;
      flags      <= 4'b0010;
    end else begin
      data_count <= data_count + random_word();
      ref_count  <= ref_count + random_word();
      flags      <= random_word();
    end
    crc_error        <= random_word() % 2 == 0;
    segment_dropped0 <= random_word() % 3 == 0;
    segment_dropped1 <= random_word() % 3 == 0;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        scan_en     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire         apb_req;
  wire         apb_dedup_enable;
  logic        apb_ack;
  logic        core_req;
  logic        core_dedup_enable;
  wire         core_ack;
  wire         dedup_enable;

  localparam int SNAPSHOT_BITS = 4 + 4 * 32;

  wire  [3:0]               core_status;
  wire  [31:0]              core_data_frames;
  wire  [31:0]              core_ref_frames;
  wire  [31:0]              core_crc_errors;
  wire  [31:0]              core_dropped;
  wire  [SNAPSHOT_BITS-1:0] core_snapshot;
  logic [SNAPSHOT_BITS-1:0] apb_snapshot;

  assign core_snapshot = {core_dropped, core_crc_errors, core_ref_frames,
                          core_data_frames, core_status};

  apb_regs u_apb (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .loop_req          (apb_req),
    .loop_dedup_enable (apb_dedup_enable),
    .loop_ack          (apb_ack),
    .status_flags      (apb_snapshot[3:0]),
    .data_frames       (apb_snapshot[35:4]),
    .ref_frames        (apb_snapshot[67:36]),
    .crc_errors        (apb_snapshot[99:68]),
    .dropped           (apb_snapshot[131:100])
  );

  cfg_sync u_cfg (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .loop_req          (core_req),
    .loop_dedup_enable (core_dedup_enable),
    .loop_ack          (core_ack),
    .dedup_enable      (dedup_enable),
    .data_count        (data_count),
    .ref_count         (ref_count),
    .crc_error         (crc_error),
    .segment_dropped0  (segment_dropped0),
    .segment_dropped1  (segment_dropped1),
    .link_up           (flags[0]),
    .clear_busy        (flags[1]),
    .recovering        (flags[2]),
    .rc_synced         (flags[3]),
    .status_flags      (core_status),
    .data_frames       (core_data_frames),
    .ref_frames        (core_ref_frames),
    .crc_errors        (core_crc_errors),
    .dropped           (core_dropped)
  );

  // ---------------------------------------------------------------------------
  // Crossing wires
  // ---------------------------------------------------------------------------

  // Every wire between the domains is bounded only by the 1 ns maximum delay
  // of the constraints, so each snapshot bit gets its own transport delay
  // between 100 and 875 ps from a fixed hash of its index.
  localparam realtime REQ_DELAY   = 0.450;
  localparam realtime DEDUP_DELAY = 0.875;
  localparam realtime ACK_DELAY   = 0.600;

  realtime wire_delay [SNAPSHOT_BITS];
  realtime shortest_delay = 1.0;
  realtime longest_delay  = 0.0;

  function automatic int unsigned mix(input int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  initial begin
    for (int b = 0; b < SNAPSHOT_BITS; b++) begin
      wire_delay[b] = (100 + mix(b + 1) % 776) / 1000.0;
      if (wire_delay[b] < shortest_delay)
        shortest_delay = wire_delay[b];
      if (wire_delay[b] > longest_delay)
        longest_delay = wire_delay[b];
    end
  end

  for (genvar b = 0; b < SNAPSHOT_BITS; b++) begin : g_snapshot_wire
    always @(core_snapshot[b])
      apb_snapshot[b] <= #(wire_delay[b]) core_snapshot[b];
  end

  always @(apb_req)          core_req          <= #(REQ_DELAY) apb_req;
  always @(apb_dedup_enable) core_dedup_enable <= #(DEDUP_DELAY) apb_dedup_enable;
  always @(core_ack)         apb_ack           <= #(ACK_DELAY) core_ack;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  localparam int READ_VALUE          = 0;
  localparam int POWER_UP_READ       = 1;
  localparam int RESET_VALUES        = 2;
  localparam int CAPTURE_STABLE      = 3;
  localparam int LOAD_AFTER_TOGGLE   = 4;
  localparam int CONFIG_AFTER_TOGGLE = 5;
  localparam int CONFIG_STABLE       = 6;
  localparam int SNAPSHOT_LATENCY    = 7;
  localparam int CONFIG_LATENCY      = 8;
  localparam int CHECKS              = 9;

  string   check_name    [CHECKS];
  int      evaluated     [CHECKS];
  int      failures      [CHECKS];
  realtime first_failure [CHECKS];
  realtime last_failure  [CHECKS];
  bit      checking = 1'b0;

  initial begin
    check_name[READ_VALUE]          = "read_value";
    check_name[POWER_UP_READ]       = "power_up_read";
    check_name[RESET_VALUES]        = "reset_values";
    check_name[CAPTURE_STABLE]      = "capture_stable";
    check_name[LOAD_AFTER_TOGGLE]   = "load_after_toggle";
    check_name[CONFIG_AFTER_TOGGLE] = "config_after_toggle";
    check_name[CONFIG_STABLE]       = "config_stable";
    check_name[SNAPSHOT_LATENCY]    = "snapshot_latency";
    check_name[CONFIG_LATENCY]      = "config_latency";
    for (int c = 0; c < CHECKS; c++) begin
      evaluated[c] = 0;
      failures[c]  = 0;
    end
  end

  // Counts the event, and returns 1 for the first few failures of a check
  // so that only those print their detail. Passing events build no string.
  function automatic bit fails(input int which, input realtime at, input bit condition);
    evaluated[which]++;
    if (condition)
      return 1'b0;
    if (failures[which] == 0)
      first_failure[which] = at;
    last_failure[which] = at;
    failures[which]++;
    return failures[which] <= SHOWN_FAILURES;
  endfunction

  function automatic void report(input int which, input realtime at, input string what);
    $display("FAIL %s at %0.3f ns: %s", check_name[which], at, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot history
  // ---------------------------------------------------------------------------

  localparam int      WORDS   = 5;
  localparam int      HISTORY = 32;
  localparam realtime NEVER   = 1.0e15;

  string       word_name  [WORDS];
  logic [31:0] held_value [WORDS][HISTORY];
  realtime     held_from  [WORDS][HISTORY];
  realtime     held_until [WORDS][HISTORY];
  int          held_last  [WORDS];
  int          core_loads = 0;

  initial begin
    word_name[0] = "STATUS";
    word_name[1] = "DATA_FRAMES";
    word_name[2] = "REF_FRAMES";
    word_name[3] = "CRC_ERRORS";
    word_name[4] = "DROPPED";
    for (int w = 0; w < WORDS; w++) begin
      held_last[w] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        held_value[w][h] = 'x;
        held_from[w][h]  = NEVER;
        held_until[w][h] = NEVER;
      end
    end
  end

  function automatic logic [31:0] core_word(input int w);
    case (w)
      0:       return {28'd0, core_status};
      1:       return core_data_frames;
      2:       return core_ref_frames;
      3:       return core_crc_errors;
      default: return core_dropped;
    endcase
  endfunction

  // Counts 0 and CLEARING set
  function automatic logic [31:0] reset_word(input int w);
    return w == 0 ? 32'h0000_0002 : 32'd0;
  endfunction

  function automatic logic [31:0] copy_word(input int w);
    case (w)
      0:       return {28'd0, u_apb.status_copy};
      1:       return u_apb.data_frames_copy;
      2:       return u_apb.ref_frames_copy;
      3:       return u_apb.crc_errors_copy;
      default: return u_apb.dropped_copy;
    endcase
  endfunction

  function automatic void record_word(input int w);
    held_until[w][held_last[w]] = $realtime;
    held_last[w] = (held_last[w] + 1) % HISTORY;
    held_value[w][held_last[w]] = core_word(w);
    held_from[w][held_last[w]]  = $realtime;
    held_until[w][held_last[w]] = NEVER;
  endfunction

  always @(core_status)      record_word(0);
  always @(core_data_frames) record_word(1);
  always @(core_ref_frames)  record_word(2);
  always @(core_crc_errors)  record_word(3);
  always @(core_dropped)     record_word(4);

  // Whether the core held the value at some time in [at - age, at]
  function automatic bit was_held(input int w, input logic [31:0] value,
                                  input realtime at, input realtime age);
    for (int h = 0; h < HISTORY; h++)
      if (held_value[w][h] === value && held_from[w][h] <= at && held_until[w][h] >= at - age)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime last_change(input int w);
    return held_from[w][held_last[w]];
  endfunction

  function automatic logic [31:0] previous_word(input int w);
    return held_value[w][(held_last[w] + HISTORY - 1) % HISTORY];
  endfunction

  // Values held in [at - age, at], oldest first, for failure reports
  function automatic string held_list(input int w, input realtime at, input realtime age);
    string list;
    int    h;
    list = "";
    for (int k = 1; k <= HISTORY; k++) begin
      h = (held_last[w] + k) % HISTORY;
      if (held_from[w][h] <= at && held_until[w][h] >= at - age)
        list = {list, $sformatf(" %h from %0.3f", held_value[w][h], held_from[w][h])};
    end
    return list;
  endfunction

  // ---------------------------------------------------------------------------
  // Core side checks
  // ---------------------------------------------------------------------------

  // Every snapshot load, in a core reset or out of it, must follow a toggle
  // of req_sync since the previous load, that is, req_sync must differ from
  // its value at that load. Until the toggle the APB side may be sampling the
  // snapshot. CTRL may be captured only at a turn out of reset, and a turn
  // needs req_sync to differ from its value at the last reset edge, turn or
  // load. In a core reset dedup_enable holds its reset value.
  bit      load_seen = 1'b0;
  logic    load_reference;
  logic    turn_reference;
  int      core_turns  = 0;
  int      reset_loads = 0;
  int      latency_state = 0;
  realtime latency_start;
  realtime latency_longest = 0.0;
  realtime dedup_changed = -NEVER;

  always @(posedge u_cfg.snapshot_clk) load_seen = 1'b1;

  always @(apb_dedup_enable) dedup_changed = $realtime;

  always @(posedge clk) begin
    realtime edge_time;
    logic    in_reset;
    logic    req_now;
    logic    ack_before;
    logic    dedup_before;
    bit      turn;
    bit      load;
    bit      dedup_moved;
    bit      load_toggled;
    bit      turn_toggled;
    bit      config_ok;
    string   event_name;

    // Values before the edge
    edge_time    = $realtime;
    in_reset     = rst;
    req_now      = u_cfg.req_sync;
    ack_before   = core_ack;
    dedup_before = dedup_enable;
    load_toggled = req_now !== load_reference;
    turn_toggled = req_now !== turn_reference;

    // Values after the edge
    #0.2;
    turn        = !in_reset && core_ack !== ack_before;
    load        = load_seen;
    dedup_moved = dedup_enable !== dedup_before;
    load_seen   = 1'b0;

    if (checking) begin
      // Snapshot load after a req toggle
      if (load) begin
        core_loads++;
        if (in_reset)
          reset_loads++;
        event_name = in_reset ? "snapshot loaded in reset" : "snapshot loaded";
        if (fails(LOAD_AFTER_TOGGLE, edge_time, load_toggled))
          report(LOAD_AFTER_TOGGLE, edge_time,
                 $sformatf("%s with req_sync %b, the value at the previous load", event_name, req_now));
      end

      // Configuration captured only on a turn out of reset after a req toggle
      if (turn || dedup_moved) begin
        if (in_reset) begin
          event_name = "dedup_enable left its reset value in reset";
          config_ok  = dedup_enable === 1'b1;
        end else if (turn) begin
          event_name = "core turned with no toggle since the last turn or reset edge";
          config_ok  = turn_toggled;
        end else begin
          event_name = "dedup_enable changed without a turn";
          config_ok  = 1'b0;
        end
        if (fails(CONFIG_AFTER_TOGGLE, edge_time, config_ok))
          report(CONFIG_AFTER_TOGGLE, edge_time,
                 $sformatf("%s, req_sync %b, dedup_enable %b to %b",
                           event_name, req_now, dedup_before, dedup_enable));
      end

      // Configuration stable while captured
      if (turn)
        if (fails(CONFIG_STABLE, edge_time, edge_time - dedup_changed >= WIRE_BOUND))
          report(CONFIG_STABLE, edge_time,
                 $sformatf("loop_dedup_enable changed %0.3f ns before the turn", edge_time - dedup_changed));
    end

    if (turn)
      core_turns++;
    if (load)
      load_reference = req_now;
    if (in_reset || turn || load)
      turn_reference = req_now;

    // Latency after the release, continued at the APB edges
    if (in_reset) begin
      latency_state = rst ? 0 : 1;
      latency_start = edge_time;
    end else if (latency_state == 1 && load) begin
      latency_state = 2;
    end
  end

  // ---------------------------------------------------------------------------
  // APB side checks
  // ---------------------------------------------------------------------------

  int apb_captures = 0;

  always @(posedge apb_clk) begin
    realtime     edge_time;
    bit          capture;
    bit          stable;
    string       detail;
    logic [31:0] held [WORDS];

    edge_time = $realtime;
    capture   = apb_rst === 1'b0 && u_apb.capture === 1'b1;

    // New snapshot within the bound after a core reset
    if (apb_rst !== 1'b0 || !apb_rst_n) begin
      latency_state = 0;
    end else if (latency_state == 2 && capture) begin
      if (fails(SNAPSHOT_LATENCY, edge_time, edge_time - latency_start <= LOOP_LATENCY))
        report(SNAPSHOT_LATENCY, edge_time,
               $sformatf("first snapshot after the release at %0.3f ns captured %0.3f ns after it",
                         latency_start, edge_time - latency_start));
      if (edge_time - latency_start > latency_longest)
        latency_longest = edge_time - latency_start;
      latency_state = 0;
    end else if (latency_state != 0 && edge_time - latency_start > LOOP_LATENCY) begin
      if (fails(SNAPSHOT_LATENCY, edge_time, 1'b0))
        report(SNAPSHOT_LATENCY, edge_time,
               $sformatf("no new snapshot captured since the release at %0.3f ns", latency_start));
      latency_state = 0;
    end

    // Snapshot stable for the wire bound before each capture, and copied
    if (capture && checking) begin
      apb_captures++;
      stable = 1'b1;
      detail = "";
      for (int w = 0; w < WORDS; w++) begin
        held[w] = core_word(w);
        if (last_change(w) == NEVER) begin
          stable = 1'b0;
          detail = {detail, $sformatf(" %s never loaded, %h,", word_name[w], core_word(w))};
        end else if (edge_time - last_change(w) < WIRE_BOUND) begin
          stable = 1'b0;
          detail = {detail, $sformatf(" %s loaded %0.3f ns before, %h to %h,", word_name[w],
                                      edge_time - last_change(w), previous_word(w), core_word(w))};
        end
      end
      #0.1;
      for (int w = 0; w < WORDS; w++)
        if (copy_word(w) !== held[w]) begin
          stable = 1'b0;
          detail = {detail, $sformatf(" %s copy %h,", word_name[w], copy_word(w))};
        end
      if (fails(CAPTURE_STABLE, edge_time, stable))
        report(CAPTURE_STABLE, edge_time, detail.substr(1, detail.len() - 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration latency
  // ---------------------------------------------------------------------------

  bit      ctrl_pending = 1'b0;
  logic    ctrl_value;
  realtime ctrl_written;

  always @(posedge clk) begin
    if (rst !== 1'b0 || !rst_n || apb_rst !== 1'b0 || !apb_rst_n) begin
      ctrl_pending = 1'b0;
    end else if (ctrl_pending && $realtime - ctrl_written >= LOOP_LATENCY) begin
      if (fails(CONFIG_LATENCY, $realtime, dedup_enable === ctrl_value))
        report(CONFIG_LATENCY, $realtime, $sformatf("dedup_enable %b, CTRL written %b at %0.3f ns",
                                         dedup_enable, ctrl_value, ctrl_written));
      ctrl_pending = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;

  function automatic logic [11:0] word_address(input int w);
    case (w)
      0:       return 12'h008;
      1:       return 12'h010;
      2:       return 12'h014;
      3:       return 12'h018;
      default: return 12'h01C;
    endcase
  endfunction

  realtime apb_released = -NEVER;
  logic    ctrl_shadow  = 1'b1;
  bit      running      = 1'b1;
  int      reads        = 0;
  int      writes       = 0;
  int      apb_resets   = 0;

  always @(negedge apb_rst) apb_released = $realtime;

  // The power-up reset of the core starts at time 0, so no edge marks it
  realtime core_reset_from  = 0.0;
  realtime core_reset_until = NEVER;
  realtime power_up_until   = NEVER;
  realtime stale_latest     = 0.0;
  int      power_up_reads   = 0;

  always @(negedge rst_n) begin
    core_reset_from  = $realtime;
    core_reset_until = NEVER;
  end

  always @(posedge rst_n) begin
    core_reset_until = $realtime;
    if (power_up_until == NEVER)
      power_up_until = $realtime;
  end

  // Each transfer starts just after an edge and ends at its completing edge,
  // so transfers run back to back. prdata loads at the setup edge, which is
  // the time of the value read.
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] value, output realtime sampled);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    sampled = $realtime;
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    value = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A read must return a defined value that the core snapshot held in the
  // READ_AGE before it, or 0 up to LOOP_LATENCY after an APB reset. Reads in
  // the power-up core reset are counted apart. Late in a core reset reads
  // must show the reset values, from READ_AGE after the later of the APB
  // release and RESET_CLEAR after the fall of rst_n (two synchronizer edges
  // and the clearing edge).
  task automatic read_word(input int w);
    logic [31:0] value;
    realtime     sampled;
    realtime     late_from;
    bit          held;
    int          which;
    transfer(word_address(w), 1'b0, 32'd0, value, sampled);
    reads++;

    held  = !$isunknown(value) && (was_held(w, value, sampled, READ_AGE)
                                   || value == 32'd0 && sampled - apb_released <= LOOP_LATENCY);
    which = sampled < power_up_until ? POWER_UP_READ : READ_VALUE;
    if (which == POWER_UP_READ)
      power_up_reads++;
    if (fails(which, sampled, held))
      report(which, sampled,
             $sformatf("%s read %h, which the core did not hold in the %0.0f ns before; it held%s",
                       word_name[w], value, READ_AGE, held_list(w, sampled, READ_AGE)));

    // Reset values late in a core reset
    if (sampled >= core_reset_from && sampled < core_reset_until) begin
      late_from = core_reset_from + RESET_CLEAR;
      if (apb_released > late_from)
        late_from = apb_released;
      late_from += READ_AGE;
      if (sampled >= late_from) begin
        if (fails(RESET_VALUES, sampled, value === reset_word(w)))
          report(RESET_VALUES, sampled,
                 $sformatf("%s read %h %0.3f ns into a core reset from %0.3f ns, reset value %h",
                           word_name[w], value, sampled - core_reset_from, core_reset_from,
                           reset_word(w)));
      end else if (apb_released < core_reset_from && value !== reset_word(w)
                   && sampled - core_reset_from > stale_latest) begin
        stale_latest = sampled - core_reset_from;
      end
    end
  endtask

  task automatic write_ctrl();
    logic [31:0] value;
    realtime     sampled;
    ctrl_shadow = !ctrl_shadow;
    transfer(ADDRESS_CTRL, 1'b1, {31'd0, ctrl_shadow}, value, sampled);
    writes++;
    ctrl_value   = ctrl_shadow;
    ctrl_written = $realtime;
    ctrl_pending = 1'b1;
  endtask

  // The bus is idle during an APB reset. Transfers resume once apb_pready is
  // back, at the end of APB cycle 0.
  task automatic reset_apb();
    @(posedge apb_clk);
    #(random_time(0.0, 9.999));
    apb_rst_n = 1'b0;
    ctrl_pending = 1'b0;
    ctrl_shadow  = 1'b1;
    #(random_time(APB_RESET_MIN, APB_RESET_MAX));
    apb_rst_n = 1'b1;
    apb_resets++;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
  endtask

  // In the power-up core reset the master reads each register in turn
  initial begin
    int choice;
    int next_word;
    next_word = 0;
    wait (apb_rst === 1'b0);
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    while (running) begin
      choice = random_word() % 128;
      if (power_up_until == NEVER) begin
        read_word(next_word);
        next_word = (next_word + 1) % WORDS;
      end else if (choice == 0)
        reset_apb();
      else if (choice < 14)
        write_ctrl();
      else
        read_word(random_word() % WORDS);
    end
  end

  // ---------------------------------------------------------------------------
  // Core resets and run
  // ---------------------------------------------------------------------------

  int      core_resets    = 0;
  int      long_resets    = 0;
  realtime reset_shortest = RESET_MAX;
  realtime reset_longest  = 0.0;
  realtime long_shortest  = LONG_RESET_MAX;
  realtime long_longest   = 0.0;
  realtime power_up_apb;
  int      phase_bins [10];

  initial begin
    realtime length;
    realtime phase;

    for (int k = 0; k < 10; k++)
      phase_bins[k] = 0;

    // Power-up with both resets low from time 0. The APB side leaves reset
    // first and turns the loop while the core reset is held, so the copies
    // capture snapshot flops that only loads in the core reset have set.
    #(APB_RESET_MIN);
    #(random_time(0.0, APB_RESET_MAX - APB_RESET_MIN));
    apb_rst_n = 1'b1;
    power_up_apb = $realtime;
    checking = 1'b1;
    #(random_time(POWER_UP_MIN, POWER_UP_MAX));
    rst_n = 1'b1;

    for (int r = 0; r < CORE_RESETS; r++) begin
      #(random_time(GAP_MIN, GAP_MAX));

      // Start at a random phase of apb_clk. Every fifth reset is at the
      // minimum, and every tenth long enough to be read late in it.
      @(posedge apb_clk);
      phase = random_time(0.0, 9.999);
      if (r % LONG_EVERY == LONG_EVERY - 1)
        length = random_time(LONG_RESET_MIN, LONG_RESET_MAX);
      else if (r % 5 == 0)
        length = RESET_MIN;
      else
        length = random_time(RESET_MIN, RESET_MAX);
      #(phase);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;

      core_resets++;
      phase_bins[$rtoi(phase)]++;
      if (length >= LONG_RESET_MIN) begin
        long_resets++;
        if (length < long_shortest)
          long_shortest = length;
        if (length > long_longest)
          long_longest = length;
      end else begin
        if (length < reset_shortest)
          reset_shortest = length;
        if (length > reset_longest)
          reset_longest = length;
      end
    end

    #500.0;
    running = 1'b0;
    summarize();
    $finish;
  end

  function automatic void summarize();
    int passed;
    int failed;
    passed = 0;
    failed = 0;

    $display("loop_cdc: snapshot wire delays %0.3f to %0.3f ns, apb_clk rising at %0.3f + 10k ns",
             shortest_delay, longest_delay, apb_phase);
    $display("loop_cdc: power-up with the APB reset released at %0.3f ns and the core reset at %0.3f ns, %0d reads in it",
             power_up_apb, power_up_until, power_up_reads);
    $display("loop_cdc: %0d core resets of %0.3f to %0.3f ns and %0d of %0.3f to %0.3f ns, %0d APB resets, run of %0.0f ns",
             core_resets - long_resets, reset_shortest, reset_longest,
             long_resets, long_shortest, long_longest, apb_resets, $realtime);
    $display("loop_cdc: core resets by apb_clk phase (1 ns bins) %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3], phase_bins[4],
             phase_bins[5], phase_bins[6], phase_bins[7], phase_bins[8], phase_bins[9]);
    $display("loop_cdc: %0d core turns, %0d snapshot loads (%0d in reset), %0d APB captures, %0d reads, %0d CTRL writes",
             core_turns, core_loads, reset_loads, apb_captures, reads, writes);
    $display("loop_cdc: latest read in a core reset with a value other than the reset value %0.3f ns after the fall",
             stale_latest);
    $display("loop_cdc: longest time from a core reset release to the capture of a new snapshot %0.3f ns",
             latency_longest);

    for (int c = 0; c < CHECKS; c++) begin
      if (evaluated[c] == 0) begin
        failed++;
        $display("FAIL %s: never exercised", check_name[c]);
      end else if (failures[c] != 0) begin
        failed++;
        $display("FAIL %s: %0d of %0d events, first at %0.3f ns, last at %0.3f ns",
                 check_name[c], failures[c], evaluated[c], first_failure[c], last_failure[c]);
      end else begin
        passed++;
        $display("PASS %s: %0d events", check_name[c], evaluated[c]);
      end
    end

    $display("loop_cdc: %0d passed, %0d failed", passed, failed);
  endfunction

endmodule
