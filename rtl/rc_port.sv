// =============================================================================
// rc_port.sv          Reference-count request queue and port
// =============================================================================

module rc_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push0_valid,
  input  logic [1:0]  push0_op,
  input  logic [23:0] push0_handle,
  input  logic [23:0] push0_target,
  input  logic        push1_valid,
  input  logic [1:0]  push1_op,
  input  logic [23:0] push1_handle,
  input  logic [23:0] push1_target,
  output logic [2:0]  rc_room,

  output logic        rc_req_valid,
  input  logic        rc_req_ready,
  output logic [1:0]  rc_req_op,
  output logic [23:0] rc_req_handle,
  output logic [23:0] rc_req_target,
  input  logic        rc_ack_valid,
  input  logic        rc_ack_sync,

  output logic        rc_ack,
  output logic        rc_synced
);

  localparam logic [1:0] OP_SYNC = 2'd2;

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  // The pushes come from the push register in decide, one cycle after their
  // decision. Decide pushes NEW and REF only, so op bit 0 is stored.
  localparam int ENTRY_BITS = 49;

  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [4:0] read_ptr_step;

  logic [ENTRY_BITS-1:0] push0_entry;
  logic [ENTRY_BITS-1:0] push1_entry;
  logic [ENTRY_BITS-1:0] queue_entry [16];

  logic [3:0] push1_index;

  assign push0_entry = {push0_op[0], push0_handle, push0_target};
  assign push1_entry = {push1_op[0], push1_handle, push1_target};
  assign push1_index = write_ptr[3:0] + 4'd1;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic                  load_push0;
    logic                  load_push1;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign load_push0 = push0_valid && (write_ptr[3:0] == 4'(i));
    assign load_push1 = push1_valid && (push1_index == 4'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_push0 || load_push1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // The data is picked by the write pointer alone, and the valids only
    // enable the clock
    always_ff @(posedge entry_clk) begin
      entry <= (write_ptr[3:0] == 4'(i)) ? push0_entry : push1_entry;
    end

    assign queue_entry[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // With the stored entries used up, the head is the older push of this
  // cycle, taken straight from the push register. Its entry is still
  // written, behind the read pointer.
  logic                  sync_pending;
  logic                  stored_empty;
  logic [15:0]           read_select;
  logic [ENTRY_BITS-1:0] stored_head;
  logic                  queue_empty;
  logic                  output_free;
  logic                  pop;
  logic                  output_load;
  logic                  output_clk;
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < 16; i++) begin
      stored_head = stored_head | ({ENTRY_BITS{read_select[i]}} & queue_entry[i]);
    end
  end

  assign queue_empty  = stored_empty && !push0_valid;
  assign output_free  = !rc_req_valid || rc_req_ready;
  assign pop          = output_free && !sync_pending && !queue_empty;
  assign output_load  = output_free && (sync_pending || !queue_empty);
  assign head_entry   = stored_empty ? push0_entry : stored_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_req_valid <= 1'b0;
      rc_req_op    <= 2'd0;
      sync_pending <= 1'b1;
    end else begin
      if (output_free) begin
        rc_req_valid <= sync_pending || !queue_empty;
        sync_pending <= 1'b0;
      end
      if (output_load) begin
        rc_req_op <= sync_pending ? OP_SYNC : {1'b0, head_entry[48]};
      end
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // SYNC carries handle 0 and target 0
  always_ff @(posedge output_clk) begin
    if (sync_pending) begin
      rc_req_handle <= 24'd0;
      rc_req_target <= 24'd0;
    end else begin
      rc_req_handle <= head_entry[47:24];
      rc_req_target <= head_entry[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and room
  // ---------------------------------------------------------------------------

  logic [4:0] write_ptr_next;
  logic [4:0] queued_stay;
  logic [4:0] queued_pop;

  always_comb begin
    write_ptr_next = write_ptr;
    if (push1_valid) begin
      write_ptr_next = write_ptr + 5'd2;
    end else if (push0_valid) begin
      write_ptr_next = write_ptr + 5'd1;
    end
  end

  // rc_req_ready arrives late in the cycle, so it only picks between the
  // room and empty values prepared for a pop and for none, and it gates the
  // read pointers. The pointer after a pop is kept in its own register, which
  // keeps synthesis from making the pop the carry-in of an incrementer.
  // Bit k of rc_room holds for k more entries in the push register, where
  // decide adds its own pushes of this cycle.
  logic read_clk;

  assign queued_stay = write_ptr_next - read_ptr;
  assign queued_pop  = write_ptr_next - read_ptr_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= 5'd0;
      rc_room      <= 3'b111;
      stored_empty <= 1'b1;
    end else begin
      write_ptr    <= write_ptr_next;
      stored_empty <= pop ? (queued_pop == 5'd0) : (queued_stay == 5'd0);
      for (int k = 0; k < 3; k++) begin
        rc_room[k] <= pop ? (queued_pop <= 5'(14 - k)) : (queued_stay <= 5'(14 - k));
      end
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rst || pop),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_ptr      <= 5'd0;
      read_ptr_step <= 5'd1;
      read_select   <= 16'd1;
    end else begin
      read_ptr      <= read_ptr_step;
      read_ptr_step <= read_ptr_step + 5'd1;
      read_select   <= {read_select[14:0], read_select[15]};
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledgments
  // ---------------------------------------------------------------------------

  // Every acknowledgment is ignored until one marked as SYNC arrives in the
  // cycle of the SYNC handshake or later. A later one marked as SYNC is
  // ignored. The handshake flag and the input register of the
  // acknowledgment are set at the same edge, so an acknowledgment of the
  // handshake cycle meets the flag in the next cycle.
  logic ack_valid_q;
  logic ack_sync_q;
  logic sync_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 1'b0;
      ack_sync_q  <= 1'b0;
      sync_sent   <= 1'b0;
      rc_synced   <= 1'b0;
    end else begin
      ack_valid_q <= rc_ack_valid;
      ack_sync_q  <= rc_ack_sync;
      if (rc_req_valid && rc_req_ready && (rc_req_op == OP_SYNC)) begin
        sync_sent <= 1'b1;
      end
      if (ack_valid_q && ack_sync_q && sync_sent) begin
        rc_synced <= 1'b1;
      end
    end
  end

  assign rc_ack = ack_valid_q && !ack_sync_q && rc_synced;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push1_valid || push0_valid);
      assert (!push0_valid || (push0_op[1] == 1'b0));
      assert (!push1_valid || (push1_op[1] == 1'b0));
    end
  end

endmodule
