// =============================================================================
// fp_insert.sv        Window inserts, entry age and retirement
// =============================================================================

module fp_insert #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         window_clear,
  input  logic                         clear_active,

  // Window contents
  input  logic [WINDOW_DEPTH-1:0]        window_valid,
  input  logic [WINDOW_DEPTH-1:0][32:0]  window_key,
  input  logic [WINDOW_DEPTH-1:0][1:0]   window_way,
  input  logic [WINDOW_DEPTH-1:0][39:0]  window_entry,
  input  logic                           alloc0,
  input  logic                           alloc1,
  input  logic [WINDOW_DEPTH-1:0]        alloc_select0,
  input  logic [WINDOW_DEPTH-1:0]        alloc_select1,

  // Lookups started and decided in this cycle
  input  logic                           lookup0_start,
  input  logic [1:0]                     lookup0_bank,
  input  logic                           lookup1_start,
  input  logic [1:0]                     lookup1_bank,
  input  logic                           decide0,
  input  logic                           decide1,

  // Bank accesses
  input  logic [3:0]                     insert_data_ready,
  output logic [3:0]                     insert_read,
  output logic [3:0]                     insert_write,
  output logic [3:0][7:0]                insert_set,
  output logic [3:0][1:0]                insert_way,
  output logic [3:0][63:0]               insert_entry,

  output logic [WINDOW_DEPTH-1:0]        window_retire,
  output logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] window_older
);

  localparam int W           = WINDOW_DEPTH;
  localparam int TICKET_BITS = $clog2(WINDOW_DEPTH) + 1;

  logic [W-1:0]           entry_started;
  logic [W-1:0]           entry_written;
  logic [W-1:0]           entry_waiting;
  logic [TICKET_BITS-1:0] entry_barrier [W];

  // ---------------------------------------------------------------------------
  // Lookup tickets
  // ---------------------------------------------------------------------------

  // Lookups decide in the order they start, so a ticket names each one while
  // it is in flight. At most WINDOW_DEPTH are in flight, so tickets are unique.
  logic [TICKET_BITS-1:0] start_ticket;
  logic [TICKET_BITS-1:0] decide_ticket;
  logic [TICKET_BITS-1:0] decide_ticket_next;
  logic [TICKET_BITS-1:0] start_ticket_next;

  assign start_ticket_next  = start_ticket + TICKET_BITS'(1);
  assign decide_ticket_next = decide_ticket + TICKET_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ticket  <= '0;
      decide_ticket <= '0;
    end else begin
      start_ticket  <= start_ticket + TICKET_BITS'(lookup0_start) + TICKET_BITS'(lookup1_start);
      decide_ticket <= decide_ticket + TICKET_BITS'(decide0) + TICKET_BITS'(decide1);
    end
  end

  function automatic logic ticket_decided(input logic [TICKET_BITS-1:0] ticket,
                                          input logic [TICKET_BITS-1:0] oldest,
                                          input logic [TICKET_BITS-1:0] second,
                                          input logic first_go,
                                          input logic second_go);
    return (first_go && (ticket == oldest)) || (second_go && (ticket == second));
  endfunction

  // ---------------------------------------------------------------------------
  // Bank read tracking
  // ---------------------------------------------------------------------------

  // Per bank, the last lookup that read it and whether it is still undecided.
  // A write waits for that lookup before its entry may leave the window.
  logic [3:0]             lookup_use;
  logic [3:0]             bank_pending;
  logic [3:0]             bank_pending_next;
  logic [TICKET_BITS-1:0] bank_ticket [4];

  for (genvar b = 0; b < 4; b++) begin : g_track
    logic use0;
    logic use1;
    logic last_decided;

    assign use0          = lookup0_start && (lookup0_bank == 2'(b));
    assign use1          = lookup1_start && (lookup1_bank == 2'(b));
    assign lookup_use[b] = use0 || use1;
    assign last_decided  = ticket_decided(bank_ticket[b], decide_ticket, decide_ticket_next,
                                          decide0, decide1);

    assign bank_pending_next[b] = lookup_use[b] || (bank_pending[b] && !last_decided);

    logic                   pending_q;
    logic [TICKET_BITS-1:0] ticket_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= bank_pending_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (use1) begin
        ticket_q <= start_ticket_next;
      end else if (use0) begin
        ticket_q <= start_ticket;
      end
    end

    assign bank_pending[b] = pending_q;
    assign bank_ticket[b]  = ticket_q;
  end

  // ---------------------------------------------------------------------------
  // Entry age
  // ---------------------------------------------------------------------------

  // window_older[i][j] is set when entry j entered the window before entry i
  logic [W-1:0] alloc_now0;
  logic [W-1:0] alloc_now1;

  assign alloc_now0 = alloc_select0 & {W{alloc0}};
  assign alloc_now1 = alloc_select1 & {W{alloc1}};

  for (genvar i = 0; i < W; i++) begin : g_age
    logic [W-1:0] older_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        older_q <= '0;
      end else if (alloc_now1[i]) begin
        older_q <= window_valid | alloc_now0;
      end else if (alloc_now0[i]) begin
        older_q <= window_valid;
      end else begin
        older_q <= older_q & ~(alloc_now0 | alloc_now1);
      end
    end

    assign window_older[i] = older_q;
  end

  // ---------------------------------------------------------------------------
  // Insert engines
  // ---------------------------------------------------------------------------

  logic [3:0][W-1:0] engine_pick;
  logic [3:0][W-1:0] engine_select;
  logic [3:0]        engine_write;

  // Entry fields, split for the per-bank selects
  logic [1:0]  entry_bank [W];
  logic [7:0]  entry_set [W];
  logic [1:0]  entry_way [W];
  logic [22:0] entry_tag [W];
  logic [39:0] entry_data [W];

  for (genvar i = 0; i < W; i++) begin : g_field
    assign entry_bank[i] = window_key[i][1:0];
    assign entry_set[i]  = window_key[i][9:2];
    assign entry_way[i]  = window_way[i];
    assign entry_tag[i]  = window_key[i][32:10];
    assign entry_data[i] = window_entry[i];
  end

  for (genvar b = 0; b < 4; b++) begin : g_engine
    logic [W-1:0] candidate;
    logic [W-1:0] pick;
    logic [W-1:0] select_q;
    logic         bank_free;
    logic         busy;
    logic         have_data;
    logic         read_go;
    logic         write_go;
    logic [7:0]   pick_set;
    logic [1:0]   pick_way;
    logic [7:0]   held_set;
    logic [1:0]   held_way;
    logic [22:0]  held_tag;
    logic [39:0]  held_entry;
    logic         select_clk;

    // Oldest entry of this bank that has not started
    for (genvar i = 0; i < W; i++) begin : g_pick
      assign candidate[i] = window_valid[i] && !entry_started[i] && (entry_bank[i] == 2'(b));
      assign pick[i]      = candidate[i] && !(|(candidate & window_older[i]));
    end

    always_comb begin
      pick_set   = '0;
      pick_way   = '0;
      held_set   = '0;
      held_way   = '0;
      held_tag   = '0;
      held_entry = '0;
      for (int i = 0; i < W; i++) begin
        pick_set   = pick_set | ({8{pick[i]}} & entry_set[i]);
        pick_way   = pick_way | ({2{pick[i]}} & entry_way[i]);
        held_set   = held_set | ({8{select_q[i]}} & entry_set[i]);
        held_way   = held_way | ({2{select_q[i]}} & entry_way[i]);
        held_tag   = held_tag | ({23{select_q[i]}} & entry_tag[i]);
        held_entry = held_entry | ({40{select_q[i]}} & entry_data[i]);
      end
    end

    // Lookups own the bank. An insert reads and writes only in cycles that no
    // lookup uses, and never while the cache is cleared.
    assign bank_free = !lookup_use[b] && !clear_active && !window_clear;
    assign read_go   = !busy && (|candidate) && bank_free;
    assign write_go  = busy && (have_data || insert_data_ready[b]) && bank_free;

    always_ff @(posedge clk) begin
      if (rst || window_clear) begin
        busy      <= 1'b0;
        have_data <= 1'b0;
      end else begin
        busy      <= read_go || (busy && !write_go);
        have_data <= busy && !write_go && (have_data || insert_data_ready[b]);
      end
    end

    clock_gate u_select_gate (
      .clk       (clk),
      .enable    (read_go),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= pick;
    end

    assign engine_pick[b]   = pick;
    assign engine_select[b] = select_q;

    assign engine_write[b] = write_go;
    assign insert_read[b]  = read_go;
    assign insert_write[b] = write_go;
    assign insert_set[b]   = busy ? held_set : pick_set;
    assign insert_way[b]   = busy ? held_way : pick_way;
    assign insert_entry[b] = {1'b1, held_tag, held_entry};
  end

  // ---------------------------------------------------------------------------
  // Entry state and retirement
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < W; i++) begin : g_state
    logic [3:0]             started_here;
    logic [3:0]             written_here;
    logic                   start_any;
    logic                   write_any;
    logic                   barrier_pending;
    logic [TICKET_BITS-1:0] barrier_ticket;
    logic                   barrier_decided;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign started_here[b] = insert_read[b] && engine_pick[b][i];
      assign written_here[b] = engine_write[b] && engine_select[b][i];
    end

    assign start_any = |started_here;
    assign write_any = |written_here;

    // An entry belongs to one bank, so its own bank's tracker is selected
    assign barrier_pending = bank_pending_next[entry_bank[i]];
    assign barrier_ticket  = bank_ticket[entry_bank[i]];
    assign barrier_decided = ticket_decided(entry_barrier[i], decide_ticket, decide_ticket_next,
                                            decide0, decide1);

    logic                   started_q;
    logic                   written_q;
    logic                   waiting_q;
    logic [TICKET_BITS-1:0] barrier_q;

    always_ff @(posedge clk) begin
      if (rst || alloc_now0[i] || alloc_now1[i]) begin
        started_q <= 1'b0;
        written_q <= 1'b0;
        waiting_q <= 1'b0;
      end else begin
        started_q <= started_q || start_any;
        written_q <= written_q || write_any;
        if (write_any) begin
          waiting_q <= barrier_pending;
        end else if (barrier_decided) begin
          waiting_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_any) begin
        barrier_q <= barrier_ticket;
      end
    end

    assign entry_started[i] = started_q;
    assign entry_written[i] = written_q;
    assign entry_waiting[i] = waiting_q;
    assign entry_barrier[i] = barrier_q;

    assign window_retire[i] = window_valid[i] && entry_written[i] && !entry_waiting[i];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup0_start && lookup1_start && (lookup0_bank == lookup1_bank)));
      assert (!decide1 || decide0);
    end
  end

endmodule
