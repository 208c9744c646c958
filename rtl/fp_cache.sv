// =============================================================================
// fp_cache.sv         Fingerprint cache, lookup pipeline and inserts
// =============================================================================

module fp_cache #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Fingerprint events. Only bits [32:0] select and tag an entry: bank [1:0],
  // set [9:2], tag [32:10].
  input  logic                          lane0_fp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   lane0_fp_value,
  input  logic [63:0]                   lane1_fp_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                    lane0_fp_slot,
  input  logic                          lane1_fp_valid,
  input  logic [2:0]                    lane1_fp_slot,

  // Recovery
  input  logic                          crc_error,
  output logic                          clear_busy,

  // Decisions and window
  input  logic                          decide0,
  input  logic                          decide1,
  input  logic                          miss0,
  input  logic                          miss1,
  input  logic [WINDOW_DEPTH-1:0]       alloc_select0,
  input  logic [WINDOW_DEPTH-1:0]       alloc_select1,
  input  logic [WINDOW_DEPTH-1:0]       window_valid,
  input  logic [WINDOW_DEPTH-1:0][32:0] window_key,
  input  logic [WINDOW_DEPTH-1:0][1:0]  window_way,
  input  logic [WINDOW_DEPTH-1:0][39:0] window_entry,
  output logic [WINDOW_DEPTH-1:0]       window_retire,

  // Decide stage inputs
  output logic [1:0]                    head_valid,
  output logic [1:0][32:0]              head_key,
  output logic [1:0]                    head_lane,
  output logic [1:0][2:0]               head_slot,
  output logic [1:0]                    head_cache_hit,
  output logic [1:0][39:0]              head_payload,
  output logic [1:0][3:0]               head_invalid,
  output logic [1:0]                    head_window_hit,
  output logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
  output logic                          head_older_match
);

  localparam int W          = WINDOW_DEPTH;
  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Order queue
  // ---------------------------------------------------------------------------

  localparam int ORDER_BITS = 33 + 1 + 3;

  logic                  order0_valid;
  logic                  order1_valid;
  logic [ORDER_BITS-1:0] order0_data;
  logic [ORDER_BITS-1:0] order1_data;
  logic                  start0;
  logic                  start1;

  fp_order_queue #(
    .DEPTH (16),
    .WIDTH (ORDER_BITS)
  ) u_order (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push0_valid (lane0_fp_valid),
    .push0_data  ({lane0_fp_value[32:0], 1'b0, lane0_fp_slot}),
    .push1_valid (lane1_fp_valid),
    .push1_data  ({lane1_fp_value[32:0], 1'b1, lane1_fp_slot}),
    .pop0        (start0),
    .pop1        (start1),
    .head0_valid (order0_valid),
    .head0_data  (order0_data),
    .head1_valid (order1_valid),
    .head1_data  (order1_data)
  );

  // ---------------------------------------------------------------------------
  // Admission and arbitration (F+1)
  // ---------------------------------------------------------------------------

  // A lookup starts only with a window entry reserved for it, counting every
  // lookup in flight, so a lookup that has read its bank never waits for the
  // window.
  logic                  clear_active;
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] in_window;
  logic [COUNT_BITS:0]   reserved;
  logic                  free_one;
  logic                  free_two;
  logic [1:0]            order0_bank;
  logic [1:0]            order1_bank;

  assign reserved    = {1'b0, in_flight} + {1'b0, in_window};
  assign free_one    = reserved < (COUNT_BITS + 1)'(W);
  assign free_two    = reserved < (COUNT_BITS + 1)'(W - 1);
  assign order0_bank = order0_data[5:4];
  assign order1_bank = order1_data[5:4];

  // The younger of the two oldest starts only beside the older, in another bank
  assign start0 = order0_valid && !clear_busy && !crc_error && free_one;
  assign start1 = start0 && order1_valid && free_two && (order0_bank != order1_bank);

  // The decisions arrive late, so they only select among precomputed counts
  logic                  alloc0;
  logic                  alloc1;
  logic [COUNT_BITS-1:0] retired;
  logic [COUNT_BITS-1:0] flight_base;
  logic [COUNT_BITS-1:0] window_base;
  logic [COUNT_BITS-1:0] flight_next;
  logic [COUNT_BITS-1:0] window_next;

  assign alloc0 = decide0 && miss0;
  assign alloc1 = decide1 && miss1;

  always_comb begin
    retired = '0;
    for (int i = 0; i < W; i++) begin
      retired = retired + COUNT_BITS'(window_retire[i]);
    end
  end

  assign flight_base = in_flight + COUNT_BITS'(start0) + COUNT_BITS'(start1);
  assign window_base = in_window - retired;

  always_comb begin
    if (decide1) begin
      flight_next = flight_base - COUNT_BITS'(2);
    end else if (decide0) begin
      flight_next = flight_base - COUNT_BITS'(1);
    end else begin
      flight_next = flight_base;
    end

    if (alloc0 && alloc1) begin
      window_next = window_base + COUNT_BITS'(2);
    end else if (alloc0 || alloc1) begin
      window_next = window_base + COUNT_BITS'(1);
    end else begin
      window_next = window_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      in_window <= '0;
    end else begin
      in_flight <= flight_next;
      if (crc_error) begin
        in_window <= '0;
      end else begin
        in_window <= window_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup pipeline (F+2, F+3)
  // ---------------------------------------------------------------------------

  logic [1:0]                  lookup_start;
  logic [1:0][ORDER_BITS-1:0]  lookup_data;
  logic [1:0]                  access_valid;
  logic [1:0][ORDER_BITS-1:0]  access_data;
  logic [1:0]                  read_valid;
  logic [1:0][ORDER_BITS-1:0]  read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 2'b00;
      read_valid   <= 2'b00;
    end else begin
      access_valid <= lookup_start;
      read_valid   <= access_valid;
    end
  end

  assign lookup_start = {start1, start0};
  assign lookup_data  = {order1_data, order0_data};

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic                  access_clk;
    logic                  read_clk;
    logic [ORDER_BITS-1:0] access_q;
    logic [ORDER_BITS-1:0] read_q;

    clock_gate u_access_gate (
      .clk       (clk),
      .enable    (lookup_start[k]),
      .scan_en   (scan_en),
      .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
      access_q <= lookup_data[k];
    end

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (access_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= access_q;
    end

    assign access_data[k] = access_q;
    assign read_data[k]   = read_q;
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

  // All words of all macros are written to zero after reset and on a CRC
  // error report, one word a cycle with the banks in parallel. The report
  // cycle itself loads word 0, so the sweep writes from the next cycle on,
  // after the lookups already at their macros. CLEARING lasts until the last
  // word is written.
  logic [7:0] clear_addr;
  logic       clear_load;
  logic       clear_last;
  logic       clear_clk;

  assign clear_load = clear_active || crc_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_last   <= 1'b0;
    end else begin
      clear_active <= crc_error || (clear_active && (clear_addr != 8'hFF));
      clear_last   <= clear_active && (clear_addr == 8'hFF);
    end
  end

  clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (rst || clear_load),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_addr <= 8'd0;
    end else if (crc_error) begin
      clear_addr <= 8'd1;
    end else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign clear_busy = clear_active || clear_last;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0]        insert_read;
  logic [3:0]        insert_write;
  logic [3:0][7:0]   insert_set;
  logic [3:0][1:0]   insert_way;
  logic [3:0][63:0]  insert_entry;
  logic [3:0]        insert_data_ready;
  logic [3:0]        bank_hit;
  logic [3:0][39:0]  bank_payload;
  logic [3:0][3:0]   bank_invalid;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       use0;
    logic       use1;
    logic [7:0] set;
    logic       tag_from0;
    logic       tag_from1;

    assign use0 = start0 && (order0_bank == 2'(b));
    assign use1 = start1 && (order1_bank == 2'(b));

    always_comb begin
      if (crc_error) begin
        set = 8'd0;
      end else if (clear_active) begin
        set = clear_addr;
      end else if (use0) begin
        set = order0_data[13:6];
      end else if (use1) begin
        set = order1_data[13:6];
      end else begin
        set = insert_set[b];
      end
    end

    // Lookup tag for the read in the next cycle
    assign tag_from0 = access_valid[0] && (access_data[0][5:4] == 2'(b));
    assign tag_from1 = access_valid[1] && (access_data[1][5:4] == 2'(b));

    fp_bank u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .access_lookup     (use0 || use1),
      .access_read       (insert_read[b]),
      .access_write      (insert_write[b]),
      .access_clear      (clear_load),
      .access_set        (set),
      .access_way        (insert_way[b]),
      .insert_entry      (insert_entry[b]),
      .tag_load          (tag_from0 || tag_from1),
      .tag_value         (tag_from1 ? access_data[1][36:14] : access_data[0][36:14]),
      .read_hit          (bank_hit[b]),
      .read_payload      (bank_payload[b]),
      .read_invalid      (bank_invalid[b]),
      .insert_data_ready (insert_data_ready[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Inserts
  // ---------------------------------------------------------------------------

  logic [W-1:0][W-1:0] window_older;

  fp_insert #(
    .WINDOW_DEPTH (W)
  ) u_insert (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .window_clear      (crc_error),
    .clear_active      (clear_active),
    .window_valid      (window_valid),
    .window_key        (window_key),
    .window_way        (window_way),
    .window_entry      (window_entry),
    .alloc0            (alloc0),
    .alloc1            (alloc1),
    .alloc_select0     (alloc_select0),
    .alloc_select1     (alloc_select1),
    .lookup0_start     (start0),
    .lookup0_bank      (order0_bank),
    .lookup1_start     (start1),
    .lookup1_bank      (order1_bank),
    .decide0           (decide0),
    .decide1           (decide1),
    .insert_data_ready (insert_data_ready),
    .insert_read       (insert_read),
    .insert_write      (insert_write),
    .insert_set        (insert_set),
    .insert_way        (insert_way),
    .insert_entry      (insert_entry),
    .window_retire     (window_retire),
    .window_older      (window_older)
  );

  // ---------------------------------------------------------------------------
  // Results (F+3)
  // ---------------------------------------------------------------------------

  logic [1:0][32:0] enter_key;
  logic [1:0]       enter_lane;
  logic [1:0][2:0]  enter_slot;
  logic [1:0]       enter_hit;
  logic [1:0][3:0]  enter_invalid;

  for (genvar k = 0; k < 2; k++) begin : g_result
    logic [1:0] bank;

    assign bank             = read_data[k][5:4];
    assign enter_key[k]     = read_data[k][36:4];
    assign enter_lane[k]    = read_data[k][3];
    assign enter_slot[k]    = read_data[k][2:0];
    assign enter_hit[k]     = bank_hit[bank];
    assign enter_invalid[k] = bank_invalid[bank];
  end

  fp_result_queue #(
    .WINDOW_DEPTH (W)
  ) u_result (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enter0_valid       (read_valid[0]),
    .enter1_valid       (read_valid[1]),
    .enter_key          (enter_key),
    .enter_lane         (enter_lane),
    .enter_slot         (enter_slot),
    .enter_hit          (enter_hit),
    .bank_hit           (bank_hit),
    .bank_payload       (bank_payload),
    .enter_invalid      (enter_invalid),
    .enter_discard      (clear_active),
    .window_clear       (crc_error),
    .window_valid       (window_valid),
    .window_key         (window_key),
    .window_older       (window_older),
    .window_retire      (window_retire),
    .miss0              (miss0),
    .miss1              (miss1),
    .alloc_select0      (alloc_select0),
    .alloc_select1      (alloc_select1),
    .decide0            (decide0),
    .decide1            (decide1),
    .head_valid         (head_valid),
    .head_key           (head_key),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .head_cache_hit     (head_cache_hit),
    .head_payload       (head_payload),
    .head_invalid       (head_invalid),
    .head_window_hit    (head_window_hit),
    .head_window_select (head_window_select),
    .head_older_match   (head_older_match)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (reserved <= (COUNT_BITS + 1)'(W));
    end
  end

endmodule
