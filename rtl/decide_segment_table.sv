// =============================================================================
// decide_segment_table.sv  Handle and payload CRC per segment slot
// =============================================================================

module decide_segment_table (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [1:0]       write_valid,
  input  logic [1:0][2:0]  write_slot,
  input  logic [1:0][23:0] write_handle,
  input  logic [1:0][31:0] write_crc,

  input  logic [1:0]       read_lane,
  input  logic [1:0][2:0]  read_slot,
  output logic [1:0][23:0] read_handle,
  output logic [1:0][31:0] read_crc
);

  // One entry per lane and slot, written when the fingerprint is final and
  // read at the decision. A slot is not reused before its decision.
  logic [55:0] entry [16];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic        load;
      logic        entry_clk;
      logic [55:0] data_q;

      assign load = write_valid[lane] && (write_slot[lane] == 3'(slot));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= {write_handle[lane], write_crc[lane]};
      end

      assign entry[lane * 8 + slot] = data_q;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_read
    logic [55:0] data;

    assign data           = entry[{read_lane[k], read_slot[k]}];
    assign read_handle[k] = data[55:32];
    assign read_crc[k]    = data[31:0];
  end

endmodule
