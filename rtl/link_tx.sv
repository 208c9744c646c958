// =============================================================================
// link_tx.sv          Frame queue, header build and link beat issue
// =============================================================================

module link_tx
  import dwm_crc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push0_valid,
  input  logic         push0_kind,
  input  logic         push0_lane,
  input  logic [2:0]   push0_slot,
  input  logic [15:0]  push0_seq,
  input  logic [23:0]  push0_handle,
  input  logic [23:0]  push0_ref_handle,
  input  logic [15:0]  push0_ref_seq,
  input  logic [31:0]  push0_crc,
  input  logic         push1_valid,
  input  logic         push1_kind,
  input  logic         push1_lane,
  input  logic [2:0]   push1_slot,
  input  logic [15:0]  push1_seq,
  input  logic [23:0]  push1_handle,
  input  logic [23:0]  push1_ref_handle,
  input  logic [15:0]  push1_ref_seq,
  input  logic [31:0]  push1_crc,
  output logic [2:0]   frame_room,

  input  logic         init_request,
  input  logic [7:0]   init_epoch,
  input  logic [15:0]  init_seq,
  output logic         init_sent,
  input  logic         crc_error,
  output logic         tx_idle,

  output logic [1:0]   buf_rd_en,
  output logic [2:0]   buf_rd_slot,
  output logic [3:0]   buf_rd_beat,
  input  logic [255:0] buf0_rd_data,
  input  logic [255:0] buf1_rd_data,
  input  logic [7:0]   hit_free0,
  input  logic [7:0]   hit_free1,
  output logic [7:0]   slot_free0,
  output logic [7:0]   slot_free1,

  output logic         link_tx_valid,
  output logic         link_tx_sof,
  output logic         link_tx_eof,
  output logic [255:0] link_tx_data
);

  // ---------------------------------------------------------------------------
  // Frame queue
  // ---------------------------------------------------------------------------

  // Entry fields, by lowest bit
  localparam int ENTRY_BITS = 117;
  localparam int KIND       = 116;
  localparam int LANE       = 115;
  localparam int SLOT       = 112;
  localparam int SEQ        = 96;
  localparam int HANDLE     = 72;
  localparam int REF_HANDLE = 48;
  localparam int REF_SEQ    = 32;
  localparam int CRC        = 0;

  logic [3:0] write_ptr;
  logic [3:0] issue_ptr;
  logic [3:0] free_ptr;

  logic [ENTRY_BITS-1:0] push0_entry;
  logic [ENTRY_BITS-1:0] push1_entry;
  logic [ENTRY_BITS-1:0] queue_entry [8];

  logic [2:0] push1_index;

  assign push0_entry = {push0_kind, push0_lane, push0_slot, push0_seq, push0_handle,
                        push0_ref_handle, push0_ref_seq, push0_crc};
  assign push1_entry = {push1_kind, push1_lane, push1_slot, push1_seq, push1_handle,
                        push1_ref_handle, push1_ref_seq, push1_crc};

  assign push1_index = write_ptr[2:0] + 3'd1;

  // Entry i takes the older push at the write pointer, the younger one after it
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                  load_push0;
    logic                  load_push1;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign load_push0 = push0_valid && (write_ptr[2:0] == 3'(i));
    assign load_push1 = push1_valid && (push1_index == 3'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_push0 || load_push1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // The data is picked by the write pointer alone, and the valids only
    // enable the clock
    always_ff @(posedge entry_clk) begin
      entry <= (write_ptr[2:0] == 3'(i)) ? push0_entry : push1_entry;
    end

    assign queue_entry[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Beat issue
  // ---------------------------------------------------------------------------

  logic       data_active;
  logic       data_lane;
  logic [2:0] data_slot;
  logic [3:0] data_beat;
  logic       init_pending;

  logic       head_kind;
  logic       head_lane;
  logic [2:0] head_slot;
  logic       frames_waiting;
  logic       init_waiting;
  logic       start_init;
  logic       start_frame;
  logic       start_data;
  logic       last_beat;

  // The pushes are written one cycle after their decision. A frame that
  // has just been decided starts from the push register, so the header
  // keeps its cycle, and the header fields are fetched later from its entry.
  logic stored_waiting;

  assign stored_waiting = write_ptr != issue_ptr;
  assign head_kind      = stored_waiting ? queue_entry[issue_ptr[2:0]][KIND] : push0_kind;
  assign head_lane      = stored_waiting ? queue_entry[issue_ptr[2:0]][LANE] : push0_lane;
  assign head_slot      = stored_waiting ? queue_entry[issue_ptr[2:0]][SLOT +: 3] : push0_slot;
  assign frames_waiting = stored_waiting || push0_valid;
  assign init_waiting   = init_pending || init_request;
  assign last_beat      = data_beat == 4'd15;

  // INIT goes ahead of queued frames, but never splits a data frame
  assign start_init  = !data_active && init_waiting;
  assign start_frame = !data_active && !init_waiting && frames_waiting && !crc_error;
  assign start_data  = start_frame && !head_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_active  <= 1'b0;
      init_pending <= 1'b0;
    end else begin
      init_pending <= init_waiting && !start_init;
      if (data_active) begin
        data_active <= !last_beat;
      end else begin
        data_active <= start_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_active) begin
      data_beat <= data_beat + 4'd1;
    end else if (start_data) begin
      data_lane <= head_lane;
      data_slot <= head_slot;
      data_beat <= 4'd0;
    end
  end

  // Issue stage, beat tags and buffer read address
  logic       issue_valid;
  logic       issue_header;
  logic       issue_init;
  logic [2:0] issue_index;
  logic       issue_lane;
  logic       issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      buf_rd_en   <= 2'b00;
      buf_rd_slot <= 3'd0;
      buf_rd_beat <= 4'd0;
    end else begin
      issue_valid  <= data_active || start_init || start_frame;
      buf_rd_en[0] <= data_active && !data_lane;
      buf_rd_en[1] <= data_active && data_lane;
      if (data_active) begin
        buf_rd_slot <= data_slot;
        buf_rd_beat <= data_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_header <= !data_active;
    issue_init   <= start_init;
    issue_index  <= issue_ptr[2:0];
    issue_lane   <= data_lane;
    issue_last   <= last_beat;
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline
  // ---------------------------------------------------------------------------

  // Three stages match the buffer read: the macro read, the lane read
  // register and the transport register.
  logic [2:0] stage_valid;
  logic [2:0] stage_header;
  logic [2:0] stage_init;
  logic [1:0] stage_lane;
  logic [2:0] stage_last;
  logic [7:0] stage_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_header   <= {stage_header[1:0], issue_header};
    stage_init     <= {stage_init[1:0], issue_init};
    stage_lane     <= {stage_lane[0], issue_lane};
    stage_last     <= {stage_last[1:0], issue_last};
    stage_select   <= 8'd1 << issue_index;
  end

  // Transport register
  logic         transport_load;
  logic         transport_clk;
  logic [255:0] transport_data;

  assign transport_load = stage_valid[1] && !stage_header[1];

  clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (transport_load),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_data <= stage_lane[1] ? buf1_rd_data : buf0_rd_data;
  end

  // ---------------------------------------------------------------------------
  // Header build
  // ---------------------------------------------------------------------------

  // The entry is read into a register three cycles before the header is on
  // the port, with a one-hot select, and the header fields are formed from
  // that register one cycle later, so that the CRC starts from flops. The
  // queue entries sit between decide and this unit, so the read gets a
  // cycle of its own. The entry stays allocated until the header is sent.
  localparam logic [8191:0] HEADER_MATRIX = crc32c_data_matrix(28);
  localparam logic [31:0]   HEADER_OFFSET = crc32c_data_offset(28);

  logic                  read_clk;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic                  fetch_ref;
  logic                  fetch_clk;
  logic [119:0]          fetch_fields;
  logic [119:0]          header_fields;
  logic                  send_single;
  logic [223:0]          header_body;
  logic [31:0]           header_crc;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < 8; i++) begin
      read_entry = read_entry | ({ENTRY_BITS{stage_select[i]}} & queue_entry[i]);
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (stage_valid[0] && stage_header[0] && !stage_init[0]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    fetch_entry <= read_entry;
  end

  assign fetch_ref = fetch_entry[KIND];

  always_comb begin
    fetch_fields = '0;
    if (stage_init[1]) begin
      fetch_fields[3:0]   = 4'd3;
      fetch_fields[23:8]  = init_seq;
      fetch_fields[31:24] = init_epoch;
    end else begin
      fetch_fields[3:0]    = fetch_ref ? 4'd2 : 4'd1;
      fetch_fields[4]      = fetch_entry[LANE];
      fetch_fields[23:8]   = fetch_entry[SEQ +: 16];
      fetch_fields[47:24]  = fetch_entry[HANDLE +: 24];
      fetch_fields[71:48]  = fetch_ref ? fetch_entry[REF_HANDLE +: 24] : 24'd0;
      fetch_fields[87:72]  = fetch_ref ? fetch_entry[REF_SEQ +: 16] : 16'd0;
      fetch_fields[119:88] = fetch_entry[CRC +: 32];
    end
  end

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (stage_valid[1] && stage_header[1]),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    header_fields <= fetch_fields;
  end

  // Kinds 2 and 3 are one-beat frames
  assign send_single = header_fields[1];
  assign header_body = {104'd0, header_fields};

  // Header CRC-32C over bytes 0 to 27
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      header_crc[j] = ^({32'd0, header_body} & HEADER_MATRIX[256*j +: 256]) ^ HEADER_OFFSET[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic send_header;
  logic output_clk;
  logic output_init;

  assign send_header = stage_valid[2] && stage_header[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      link_tx_valid <= 1'b0;
      link_tx_sof   <= 1'b0;
      link_tx_eof   <= 1'b0;
      output_init   <= 1'b0;
    end else begin
      link_tx_valid <= stage_valid[2];
      link_tx_sof   <= send_header;
      link_tx_eof   <= stage_valid[2] && (stage_header[2] ? send_single : stage_last[2]);
      output_init   <= send_header && stage_init[2];
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    link_tx_data <= stage_header[2] ? {header_crc, header_body} : transport_data;
  end

  assign init_sent = output_init;

  // ---------------------------------------------------------------------------
  // Queue pointers and room
  // ---------------------------------------------------------------------------

  logic [3:0] write_ptr_next;
  logic [3:0] free_ptr_next;
  logic [3:0] queued_next;

  always_comb begin
    write_ptr_next = write_ptr;
    if (crc_error) begin
      write_ptr_next = issue_ptr;
    end else if (push1_valid) begin
      write_ptr_next = write_ptr + 4'd2;
    end else if (push0_valid) begin
      write_ptr_next = write_ptr + 4'd1;
    end
  end

  assign free_ptr_next = free_ptr + {3'd0, send_header && !stage_init[2]};
  assign queued_next   = write_ptr_next - free_ptr_next;

  // Bit k of frame_room holds for k more entries in the push register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 4'd0;
      issue_ptr  <= 4'd0;
      free_ptr   <= 4'd0;
      frame_room <= 3'b111;
    end else begin
      write_ptr  <= write_ptr_next;
      issue_ptr  <= issue_ptr + {3'd0, start_frame};
      free_ptr   <= free_ptr_next;
      for (int k = 0; k < 3; k++) begin
        frame_room[k] <= queued_next <= 4'(6 - k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot frees
  // ---------------------------------------------------------------------------

  // A slot frees after the read of its 16th beat, or when a CRC error report
  // drops its frame before the header was issued. The dropped frames include
  // the pushes that are not yet written.
  logic [3:0] waiting_count;
  logic [7:0] drop_free [2];
  logic [7:0] read_free [2];

  assign waiting_count = write_ptr - issue_ptr;

  always_comb begin
    drop_free[0] = '0;
    drop_free[1] = '0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - issue_ptr[2:0];
      if (crc_error && ({1'b0, offset} < waiting_count) && !queue_entry[i][KIND]) begin
        drop_free[queue_entry[i][LANE]][queue_entry[i][SLOT +: 3]] = 1'b1;
      end
    end
    if (crc_error && push0_valid && !push0_kind) begin
      drop_free[push0_lane][push0_slot] = 1'b1;
    end
    if (crc_error && push1_valid && !push1_kind) begin
      drop_free[push1_lane][push1_slot] = 1'b1;
    end
  end

  always_comb begin
    read_free[0] = '0;
    read_free[1] = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (buf_rd_en[lane] && issue_last) begin
        read_free[lane][buf_rd_slot] = 1'b1;
      end
    end
  end

  logic [7:0] sent_free0;
  logic [7:0] sent_free1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_free0 <= '0;
      sent_free1 <= '0;
    end else begin
      sent_free0 <= read_free[0] | drop_free[0];
      sent_free1 <= read_free[1] | drop_free[1];
    end
  end

  // Each lane takes one free mask, so the hit frees of decide join here
  assign slot_free0 = sent_free0 | hit_free0;
  assign slot_free1 = sent_free1 | hit_free1;

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign tx_idle = (write_ptr == free_ptr) && !push0_valid && !data_active && !init_pending && !issue_valid
                   && (stage_valid == 3'b000) && !link_tx_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push1_valid || push0_valid);
    end
  end

endmodule
