// =============================================================================
// link_rx.sv          Link messages and link controller
// =============================================================================

module link_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        link_rx_valid,
  // Bits 7 to 4 and 63 to 48 carry nothing in any message type
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] link_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0] next_seq,
  input  logic [15:0] seq_plus1,
  input  logic [15:0] seq_plus2,
  input  logic        pushed0,
  input  logic        pushed1,
  input  logic [15:0] release_seq,
  input  logic        tx_idle,
  input  logic        init_sent,
  input  logic        clear_busy,
  input  logic        ingest_allowed,

  output logic        ingest_enable,
  output logic        link_up,
  output logic        recovering,
  output logic        decide_enable,
  output logic [15:0] ack_seq,
  output logic        ack_load,
  output logic [15:0] ack_base,
  output logic        ack_before,
  output logic        credit_add,
  output logic        credit_load,
  output logic [15:0] credit_count,
  output logic        crc_error,
  output logic        error_valid_next,
  output logic [15:0] error_start,
  output logic [15:0] error_end_next,
  output logic        init_request,
  output logic [7:0]  init_epoch
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        message_valid;
  logic [3:0]  message_type;
  logic [39:0] message_body;
  logic        message_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= link_rx_valid;
    end
  end

  clock_gate u_message_gate (
    .clk       (clk),
    .enable    (link_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_type <= link_rx_data[3:0];
    message_body <= link_rx_data[47:8];
  end

  // ---------------------------------------------------------------------------
  // Message decode
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TYPE_ACK        = 4'd1;
  localparam logic [3:0] TYPE_CREDIT     = 4'd2;
  localparam logic [3:0] TYPE_CRC_ERROR  = 4'd3;
  localparam logic [3:0] TYPE_INIT_REPLY = 4'd4;

  typedef enum logic [2:0] {
    LINK_DOWN,
    LINK_WAIT,
    LINK_UP,
    LINK_DRAIN,
    LINK_RECOVER_WAIT,
    LINK_RECOVER_UP
  } link_state_t;

  link_state_t state;
  link_state_t state_next;

  logic [7:0]  message_epoch;
  logic [15:0] message_seq;
  logic [15:0] message_base;

  assign message_epoch = message_body[7:0];
  assign message_seq   = message_body[23:8];
  assign message_base  = message_body[39:24];

  // Outstanding range (ack, next_seq - 1], modulo 2^16, taken as [A, N)
  // with A = ack + 1 in a register of its own. x lies in it when x >= A and
  // x < N, or either when the range wraps (A > N). The three compares of
  // flops run side by side, because a subtract ahead of a compare did not
  // fit the cycle after placement. N is registered here for none, one and
  // two decisions still in the push register, from the sequence registers
  // of decide.
  logic [15:0] ack_next;
  logic [15:0] seq_limit [3];
  logic [2:0]  seq_inside;
  logic        seq_above;
  logic        seq_outstanding;

  always_ff @(posedge clk) begin
    seq_limit[0] <= next_seq;
    seq_limit[1] <= seq_plus1;
    seq_limit[2] <= seq_plus2;
  end

  assign seq_above = message_seq >= ack_next;

  for (genvar k = 0; k < 3; k++) begin : g_inside
    logic below;
    logic wraps;

    assign below         = message_seq < seq_limit[k];
    assign wraps         = ack_next > seq_limit[k];
    assign seq_inside[k] = wraps ? (seq_above || below) : (seq_above && below);
  end

  assign seq_outstanding = pushed1 ? seq_inside[2] : (pushed0 ? seq_inside[1] : seq_inside[0]);

  logic waiting;
  logic take_ack;
  logic take_credit;
  logic take_error;
  logic take_reply;

  assign waiting     = (state == LINK_WAIT) || (state == LINK_RECOVER_WAIT);
  assign take_ack    = message_valid && (message_type == TYPE_ACK) && link_up && seq_outstanding;
  assign take_credit = message_valid && (message_type == TYPE_CREDIT) && link_up;
  assign take_error  = message_valid && (message_type == TYPE_CRC_ERROR) && (state == LINK_UP)
                       && seq_outstanding;
  assign take_reply  = message_valid && (message_type == TYPE_INIT_REPLY) && waiting
                       && (message_epoch == init_epoch);

  // The lanes stop in the cycle in which a report is taken, one cycle before
  // link_up falls, so that no beat is accepted after the report.
  assign ingest_enable = ingest_allowed && !take_error;

  // ---------------------------------------------------------------------------
  // Link controller
  // ---------------------------------------------------------------------------

  logic [9:0]  timer;
  logic        timer_run;
  logic        timeout;
  logic        clear_seen;
  logic        drain_done;
  logic        recovery_done;
  logic        error_valid;
  logic [15:0] error_end;
  logic        new_epoch;

  // The cache clear starts the cycle after the report, so the drain first
  // waits for clear_busy to rise and then for it to fall.
  assign timeout       = timer_run && (timer == 10'd1023);
  assign drain_done    = clear_seen && !clear_busy && tx_idle;
  assign recovery_done = error_valid && (release_seq == error_end);

  always_comb begin
    state_next = state;
    new_epoch  = 1'b0;
    case (state)
      LINK_DOWN: begin
        if (timeout) begin
          state_next = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (take_reply) begin
          state_next = LINK_UP;
        end else if (timeout) begin
          new_epoch = 1'b1;
        end
      end
      LINK_UP: begin
        if (take_error) begin
          state_next = LINK_DRAIN;
        end
      end
      LINK_DRAIN: begin
        if (drain_done) begin
          state_next = LINK_RECOVER_WAIT;
          new_epoch  = 1'b1;
        end
      end
      LINK_RECOVER_WAIT: begin
        if (take_reply) begin
          state_next = LINK_RECOVER_UP;
        end else if (timeout) begin
          new_epoch = 1'b1;
        end
      end
      LINK_RECOVER_UP: begin
        if (recovery_done) begin
          state_next = LINK_UP;
        end
      end
      default: begin
        state_next = LINK_DOWN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= LINK_DOWN;
      decide_enable <= 1'b0;
      link_up       <= 1'b0;
      recovering    <= 1'b0;
      init_request  <= 1'b0;
      credit_add    <= 1'b0;
      credit_load   <= 1'b0;
      crc_error     <= 1'b0;
      clear_seen    <= 1'b0;
      timer_run     <= 1'b1;
    end else begin
      state         <= state_next;
      decide_enable <= state_next == LINK_UP;
      link_up       <= (state_next == LINK_UP) || (state_next == LINK_RECOVER_UP);
      recovering    <= (state_next == LINK_DRAIN) || (state_next == LINK_RECOVER_WAIT)
                       || (state_next == LINK_RECOVER_UP);
      init_request  <= ((state == LINK_DOWN) && timeout) || new_epoch;
      credit_add    <= take_credit;
      credit_load   <= take_reply;
      crc_error     <= take_error;
      clear_seen    <= (state == LINK_DRAIN) && !drain_done && (clear_seen || clear_busy);
      if (init_sent) begin
        timer_run <= 1'b1;
      end else if (take_reply || timeout) begin
        timer_run <= 1'b0;
      end
    end
  end

  // Retry timer, counting from the cycle in which the INIT header is sent.
  // After reset it runs as if a header had been sent in the first cycle, so
  // that replies to an INIT from before the reset have arrived and been
  // ignored when the first INIT goes out.
  logic timer_clk;

  clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (rst || init_sent || timer_run),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      timer <= 10'd0;
    end else if (init_sent) begin
      timer <= 10'd1;
    end else begin
      timer <= timer + 10'd1;
    end
  end

  // Epoch, 0 for the first INIT after reset
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (rst || new_epoch),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (rst) begin
      init_epoch <= 8'd0;
    end else begin
      init_epoch <= init_epoch + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledgment and credit registers
  // ---------------------------------------------------------------------------

  logic        ack_clk;
  logic [15:0] ack_value;

  // The value is chosen by type alone, so the completion unit can look
  // ahead at it before the take decision settles. A CRC error report for S
  // acknowledges S - 1. The completion unit takes the value as a base and a
  // flag for the minus one, to keep the decrement off its compare.
  assign ack_load   = take_ack || take_error || take_reply;
  assign ack_base   = (message_type == TYPE_INIT_REPLY) ? message_base : message_seq;
  assign ack_before = message_type == TYPE_CRC_ERROR;
  assign ack_value  = ack_before ? message_seq - 16'd1 : ack_base;

  clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (rst || ack_load),
    .scan_en   (scan_en),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst) begin
      ack_seq  <= 16'hFFFF;
      ack_next <= 16'd0;
    end else begin
      ack_seq  <= ack_value;
      ack_next <= ack_before ? message_seq : ack_base + 16'd1;
    end
  end

  // One register carries the credit return and the INIT grant
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (take_credit || take_reply),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    credit_count <= message_seq;
  end

  // ---------------------------------------------------------------------------
  // Errored range
  // ---------------------------------------------------------------------------

  logic start_clk;
  logic end_clk;
  logic end_load;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (take_error),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    error_start <= message_seq;
  end

  // The end follows next_seq through the drain, because a decision can
  // still land in the cycle in which the report is taken.
  assign end_load = state == LINK_DRAIN;

  clock_gate u_end_gate (
    .clk       (clk),
    .enable    (end_load),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    error_end <= next_seq;
  end

  // The completion unit registers its release flags from the next range
  assign error_end_next   = end_load ? next_seq : error_end;
  assign error_valid_next = end_load || (error_valid && (state_next != LINK_UP));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_valid_next;
    end
  end

endmodule
