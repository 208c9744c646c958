// =============================================================================
// dwm_top.sv          Ponderosa-DWM deduplicating write-mirror engine
// =============================================================================

module dwm_top #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         lane0_valid,
  input  logic         lane0_first,
  output logic         lane0_ready,
  input  logic [255:0] lane0_data,
  input  logic [23:0]  lane0_handle,
  input  logic         lane1_valid,
  input  logic         lane1_first,
  output logic         lane1_ready,
  input  logic [255:0] lane1_data,
  input  logic [23:0]  lane1_handle,

  output logic         link_tx_valid,
  output logic         link_tx_sof,
  output logic         link_tx_eof,
  output logic [255:0] link_tx_data,
  input  logic         link_rx_valid,
  input  logic [63:0]  link_rx_data,

  output logic         rc_req_valid,
  input  logic         rc_req_ready,
  output logic [1:0]   rc_req_op,
  output logic [23:0]  rc_req_handle,
  output logic [23:0]  rc_req_target,
  input  logic         rc_ack_valid,
  input  logic         rc_ack_sync,

  output logic         cpl_valid,
  output logic         cpl_lane,
  output logic         cpl_dedup,
  output logic         cpl_error,
  output logic [23:0]  cpl_handle,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int W = WINDOW_DEPTH;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                 rst;
  logic                 apb_rst;

  logic                 lane0_fp_valid;
  logic [63:0]          lane0_fp_value;
  logic [31:0]          lane0_fp_crc;
  logic [23:0]          lane0_fp_handle;
  logic [2:0]           lane0_fp_slot;
  logic                 lane1_fp_valid;
  logic [63:0]          lane1_fp_value;
  logic [31:0]          lane1_fp_crc;
  logic [23:0]          lane1_fp_handle;
  logic [2:0]           lane1_fp_slot;
  logic                 lane0_dropped;
  logic                 lane1_dropped;
  logic [7:0]           lane0_slot_free;
  logic [7:0]           lane1_slot_free;
  logic [255:0]         lane0_buf_rd_data;
  logic [255:0]         lane1_buf_rd_data;
  logic                 ingest_allowed;
  logic                 ingest_enable;

  logic                 clear_busy;
  logic                 decide0;
  logic                 decide1;
  logic                 miss0;
  logic                 miss1;
  logic [W-1:0]         alloc_select0;
  logic [W-1:0]         alloc_select1;
  logic [W-1:0]         window_valid;
  logic [W-1:0][32:0]   window_key;
  logic [W-1:0][1:0]    window_way;
  logic [W-1:0][39:0]   window_entry;
  logic [W-1:0]         window_retire;
  logic [1:0]           head_valid;
  logic [1:0][32:0]     head_key;
  logic [1:0]           head_lane;
  logic [1:0][2:0]      head_slot;
  logic [1:0]           head_cache_hit;
  logic [1:0][39:0]     head_payload;
  logic [1:0][3:0]      head_invalid;
  logic [1:0]           head_window_hit;
  logic [1:0][W-1:0]    head_window_select;
  logic                 head_older_match;

  logic                 push0_valid;
  logic                 push0_kind;
  logic [1:0]           push0_op;
  logic                 push0_lane;
  logic [2:0]           push0_slot;
  logic [15:0]          push0_seq;
  logic [23:0]          push0_handle;
  logic [23:0]          push0_target;
  logic [23:0]          push0_ref_handle;
  logic [15:0]          push0_ref_seq;
  logic [31:0]          push0_crc;
  logic                 push1_valid;
  logic                 push1_kind;
  logic [1:0]           push1_op;
  logic                 push1_lane;
  logic [2:0]           push1_slot;
  logic [15:0]          push1_seq;
  logic [23:0]          push1_handle;
  logic [23:0]          push1_target;
  logic [23:0]          push1_ref_handle;
  logic [15:0]          push1_ref_seq;
  logic [31:0]          push1_crc;
  logic [7:0]           hit_free0;
  logic [7:0]           hit_free1;
  logic [15:0]          next_seq;
  logic [15:0]          seq_plus1;
  logic [15:0]          seq_plus2;
  logic [31:0]          data_count;
  logic [31:0]          ref_count;

  logic [2:0]           frame_room;
  logic                 init_sent;
  logic                 tx_idle;
  logic [1:0]           buf_rd_en;
  logic [2:0]           buf_rd_slot;
  logic [3:0]           buf_rd_beat;

  logic                 link_up;
  logic                 recovering;
  logic [15:0]          ack_seq;
  logic                 ack_load;
  logic [15:0]          ack_base;
  logic                 ack_before;
  logic                 credit_add;
  logic                 credit_load;
  logic [15:0]          credit_count;
  logic                 crc_error;
  logic                 error_valid_next;
  logic [15:0]          error_start;
  logic [15:0]          error_end_next;
  logic                 init_request;
  logic [7:0]           init_epoch;

  logic [2:0]           rc_room;
  logic                 decide_enable;
  logic                 rc_ack;
  logic                 rc_synced;
  logic [15:0]          release_seq;

  logic                 loop_req;
  logic                 loop_ack;
  logic                 loop_dedup_enable;
  logic                 dedup_enable;
  logic [3:0]           status_flags;
  logic [31:0]          data_frames;
  logic [31:0]          ref_frames;
  logic [31:0]          crc_errors;
  logic [31:0]          dropped;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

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
  // Ingest lanes
  // ---------------------------------------------------------------------------

  ingest_lane u_lane0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_valid     (lane0_valid),
    .lane_first     (lane0_first),
    .lane_ready     (lane0_ready),
    .lane_data      (lane0_data),
    .lane_handle    (lane0_handle),
    .ingest_enable  (ingest_enable),
    .slot_free_mask (lane0_slot_free),
    .dropped        (lane0_dropped),
    .fp_valid       (lane0_fp_valid),
    .fp_value       (lane0_fp_value),
    .fp_crc         (lane0_fp_crc),
    .fp_handle      (lane0_fp_handle),
    .fp_slot        (lane0_fp_slot),
    .buf_rd_en      (buf_rd_en[0]),
    .buf_rd_slot    (buf_rd_slot),
    .buf_rd_beat    (buf_rd_beat),
    .buf_rd_data    (lane0_buf_rd_data)
  );

  ingest_lane u_lane1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_valid     (lane1_valid),
    .lane_first     (lane1_first),
    .lane_ready     (lane1_ready),
    .lane_data      (lane1_data),
    .lane_handle    (lane1_handle),
    .ingest_enable  (ingest_enable),
    .slot_free_mask (lane1_slot_free),
    .dropped        (lane1_dropped),
    .fp_valid       (lane1_fp_valid),
    .fp_value       (lane1_fp_value),
    .fp_crc         (lane1_fp_crc),
    .fp_handle      (lane1_fp_handle),
    .fp_slot        (lane1_fp_slot),
    .buf_rd_en      (buf_rd_en[1]),
    .buf_rd_slot    (buf_rd_slot),
    .buf_rd_beat    (buf_rd_beat),
    .buf_rd_data    (lane1_buf_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Fingerprint cache
  // ---------------------------------------------------------------------------

  fp_cache #(
    .WINDOW_DEPTH (W)
  ) u_cache (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane0_fp_valid     (lane0_fp_valid),
    .lane0_fp_value     (lane0_fp_value),
    .lane1_fp_value     (lane1_fp_value),
    .lane0_fp_slot      (lane0_fp_slot),
    .lane1_fp_valid     (lane1_fp_valid),
    .lane1_fp_slot      (lane1_fp_slot),
    .crc_error          (crc_error),
    .clear_busy         (clear_busy),
    .decide0            (decide0),
    .decide1            (decide1),
    .miss0              (miss0),
    .miss1              (miss1),
    .alloc_select0      (alloc_select0),
    .alloc_select1      (alloc_select1),
    .window_valid       (window_valid),
    .window_key         (window_key),
    .window_way         (window_way),
    .window_entry       (window_entry),
    .window_retire      (window_retire),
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

  // ---------------------------------------------------------------------------
  // Decide stage
  // ---------------------------------------------------------------------------

  decide #(
    .WINDOW_DEPTH (W)
  ) u_decide (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane0_fp_valid     (lane0_fp_valid),
    .lane0_fp_slot      (lane0_fp_slot),
    .lane0_fp_handle    (lane0_fp_handle),
    .lane0_fp_crc       (lane0_fp_crc),
    .lane1_fp_valid     (lane1_fp_valid),
    .lane1_fp_slot      (lane1_fp_slot),
    .lane1_fp_handle    (lane1_fp_handle),
    .lane1_fp_crc       (lane1_fp_crc),
    .head_valid         (head_valid),
    .head_key           (head_key),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .head_cache_hit     (head_cache_hit),
    .head_payload       (head_payload),
    .head_invalid       (head_invalid),
    .head_window_hit    (head_window_hit),
    .head_window_select (head_window_select),
    .head_older_match   (head_older_match),
    .clear_busy         (clear_busy),
    .window_retire      (window_retire),
    .decide0            (decide0),
    .decide1            (decide1),
    .miss0              (miss0),
    .miss1              (miss1),
    .alloc_select0      (alloc_select0),
    .alloc_select1      (alloc_select1),
    .window_valid       (window_valid),
    .window_key         (window_key),
    .window_way         (window_way),
    .window_entry       (window_entry),
    .link_up            (link_up),
    .recovering         (recovering),
    .crc_error          (crc_error),
    .decide_enable      (decide_enable),
    .ack_seq            (ack_seq),
    .credit_add         (credit_add),
    .credit_load        (credit_load),
    .credit_count       (credit_count),
    .rc_synced          (rc_synced),
    .release_seq        (release_seq),
    .frame_room         (frame_room),
    .rc_room            (rc_room),
    .dedup_enable       (dedup_enable),
    .push0_valid        (push0_valid),
    .push0_kind         (push0_kind),
    .push0_op           (push0_op),
    .push0_lane         (push0_lane),
    .push0_slot         (push0_slot),
    .push0_seq          (push0_seq),
    .push0_handle       (push0_handle),
    .push0_target       (push0_target),
    .push0_ref_handle   (push0_ref_handle),
    .push0_ref_seq      (push0_ref_seq),
    .push0_crc          (push0_crc),
    .push1_valid        (push1_valid),
    .push1_kind         (push1_kind),
    .push1_op           (push1_op),
    .push1_lane         (push1_lane),
    .push1_slot         (push1_slot),
    .push1_seq          (push1_seq),
    .push1_handle       (push1_handle),
    .push1_target       (push1_target),
    .push1_ref_handle   (push1_ref_handle),
    .push1_ref_seq      (push1_ref_seq),
    .push1_crc          (push1_crc),
    .slot_free0         (hit_free0),
    .slot_free1         (hit_free1),
    .next_seq           (next_seq),
    .seq_plus1          (seq_plus1),
    .seq_plus2          (seq_plus2),
    .ingest_enable      (ingest_allowed),
    .data_frames        (data_count),
    .ref_frames         (ref_count)
  );

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  link_tx u_link_tx (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push0_valid      (push0_valid),
    .push0_kind       (push0_kind),
    .push0_lane       (push0_lane),
    .push0_slot       (push0_slot),
    .push0_seq        (push0_seq),
    .push0_handle     (push0_handle),
    .push0_ref_handle (push0_ref_handle),
    .push0_ref_seq    (push0_ref_seq),
    .push0_crc        (push0_crc),
    .push1_valid      (push1_valid),
    .push1_kind       (push1_kind),
    .push1_lane       (push1_lane),
    .push1_slot       (push1_slot),
    .push1_seq        (push1_seq),
    .push1_handle     (push1_handle),
    .push1_ref_handle (push1_ref_handle),
    .push1_ref_seq    (push1_ref_seq),
    .push1_crc        (push1_crc),
    .frame_room       (frame_room),
    .init_request     (init_request),
    .init_epoch       (init_epoch),
    .init_seq         (next_seq),
    .init_sent        (init_sent),
    .crc_error        (crc_error),
    .tx_idle          (tx_idle),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_slot      (buf_rd_slot),
    .buf_rd_beat      (buf_rd_beat),
    .buf0_rd_data     (lane0_buf_rd_data),
    .buf1_rd_data     (lane1_buf_rd_data),
    .hit_free0        (hit_free0),
    .hit_free1        (hit_free1),
    .slot_free0       (lane0_slot_free),
    .slot_free1       (lane1_slot_free),
    .link_tx_valid    (link_tx_valid),
    .link_tx_sof      (link_tx_sof),
    .link_tx_eof      (link_tx_eof),
    .link_tx_data     (link_tx_data)
  );

  link_rx u_link_rx (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .link_rx_valid    (link_rx_valid),
    .link_rx_data     (link_rx_data),
    .next_seq         (next_seq),
    .seq_plus1        (seq_plus1),
    .seq_plus2        (seq_plus2),
    .pushed0          (push0_valid),
    .pushed1          (push1_valid),
    .release_seq      (release_seq),
    .tx_idle          (tx_idle),
    .init_sent        (init_sent),
    .clear_busy       (clear_busy),
    .ingest_allowed   (ingest_allowed),
    .ingest_enable    (ingest_enable),
    .link_up          (link_up),
    .recovering       (recovering),
    .decide_enable    (decide_enable),
    .ack_seq          (ack_seq),
    .ack_load         (ack_load),
    .ack_base         (ack_base),
    .ack_before       (ack_before),
    .credit_add       (credit_add),
    .credit_load      (credit_load),
    .credit_count     (credit_count),
    .crc_error        (crc_error),
    .error_valid_next (error_valid_next),
    .error_start      (error_start),
    .error_end_next   (error_end_next),
    .init_request     (init_request),
    .init_epoch       (init_epoch)
  );

  // ---------------------------------------------------------------------------
  // Reference counts and completions
  // ---------------------------------------------------------------------------

  rc_port u_rc (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push0_valid   (push0_valid),
    .push0_op      (push0_op),
    .push0_handle  (push0_handle),
    .push0_target  (push0_target),
    .push1_valid   (push1_valid),
    .push1_op      (push1_op),
    .push1_handle  (push1_handle),
    .push1_target  (push1_target),
    .rc_room       (rc_room),
    .rc_req_valid  (rc_req_valid),
    .rc_req_ready  (rc_req_ready),
    .rc_req_op     (rc_req_op),
    .rc_req_handle (rc_req_handle),
    .rc_req_target (rc_req_target),
    .rc_ack_valid  (rc_ack_valid),
    .rc_ack_sync   (rc_ack_sync),
    .rc_ack        (rc_ack),
    .rc_synced     (rc_synced)
  );

  cpl_unit u_cpl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .record0_valid    (push0_valid),
    .record0_seq      (push0_seq[8:0]),
    .record0_lane     (push0_lane),
    .record0_dedup    (push0_kind),
    .record0_handle   (push0_handle),
    .record1_valid    (push1_valid),
    .record1_seq      (push1_seq[8:0]),
    .record1_lane     (push1_lane),
    .record1_dedup    (push1_kind),
    .record1_handle   (push1_handle),
    .rc_ack           (rc_ack),
    .ack_seq          (ack_seq),
    .ack_load         (ack_load),
    .ack_base         (ack_base),
    .ack_before       (ack_before),
    .error_valid_next (error_valid_next),
    .error_start      (error_start),
    .error_end_next   (error_end_next),
    .release_seq      (release_seq),
    .cpl_valid        (cpl_valid),
    .cpl_lane         (cpl_lane),
    .cpl_dedup        (cpl_dedup),
    .cpl_error        (cpl_error),
    .cpl_handle       (cpl_handle)
  );

  // ---------------------------------------------------------------------------
  // Registers and clock crossing
  // ---------------------------------------------------------------------------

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
    .loop_req          (loop_req),
    .loop_dedup_enable (loop_dedup_enable),
    .loop_ack          (loop_ack),
    .status_flags      (status_flags),
    .data_frames       (data_frames),
    .ref_frames        (ref_frames),
    .crc_errors        (crc_errors),
    .dropped           (dropped)
  );

  cfg_sync u_cfg (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .loop_req          (loop_req),
    .loop_dedup_enable (loop_dedup_enable),
    .loop_ack          (loop_ack),
    .dedup_enable      (dedup_enable),
    .data_count        (data_count),
    .ref_count         (ref_count),
    .crc_error         (crc_error),
    .segment_dropped0  (lane0_dropped),
    .segment_dropped1  (lane1_dropped),
    .link_up           (link_up),
    .clear_busy        (clear_busy),
    .recovering        (recovering),
    .rc_synced         (rc_synced),
    .status_flags      (status_flags),
    .data_frames       (data_frames),
    .ref_frames        (ref_frames),
    .crc_errors        (crc_errors),
    .dropped           (dropped)
  );

endmodule
