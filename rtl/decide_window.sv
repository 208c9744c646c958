// =============================================================================
// decide_window.sv    Decision window of misses not yet in the cache
// =============================================================================

module decide_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          clear,
  input  logic [WINDOW_DEPTH-1:0]       retire,

  // Entry data, written into the free entries before the decision is known
  input  logic                          write0_valid,
  input  logic [32:0]                   write0_key,
  input  logic [1:0]                    write0_way,
  input  logic [39:0]                   write0_entry,
  input  logic                          write1_valid,
  input  logic [32:0]                   write1_key,
  input  logic [1:0]                    write1_way,
  input  logic [39:0]                   write1_entry,

  input  logic                          alloc0,
  input  logic                          alloc1,

  output logic [WINDOW_DEPTH-1:0]       valid,
  output logic [WINDOW_DEPTH-1:0][32:0] key,
  output logic [WINDOW_DEPTH-1:0][1:0]  way,
  output logic [WINDOW_DEPTH-1:0][39:0] entry,
  output logic [WINDOW_DEPTH-1:0]       select0,
  output logic [WINDOW_DEPTH-1:0]       select1
);

  localparam int W          = WINDOW_DEPTH;
  localparam int ENTRY_BITS = 33 + 2 + 40;

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // The older decision takes the lowest free entry, the younger the next one
  logic [W-1:0] free;
  logic [W-1:0] free_after0;

  assign free        = ~valid;
  assign select0     = free & (~free + W'(1));
  assign free_after0 = free & ~select0;
  assign select1     = free_after0 & (~free_after0 + W'(1));

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < W; i++) begin : g_entry
    logic                  load0;
    logic                  load1;
    logic                  entry_clk;
    logic                  valid_q;
    logic [ENTRY_BITS-1:0] data_q;

    assign load0 = write0_valid && select0[i];
    assign load1 = write1_valid && select1[i];

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= (valid_q && !retire[i]) || (alloc0 && select0[i]) || (alloc1 && select1[i]);
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load0 || load1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load0) begin
        data_q <= {write0_key, write0_way, write0_entry};
      end else begin
        data_q <= {write1_key, write1_way, write1_entry};
      end
    end

    assign valid[i] = valid_q;
    assign key[i]   = data_q[ENTRY_BITS-1 -: 33];
    assign way[i]   = data_q[41:40];
    assign entry[i] = data_q[39:0];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!alloc0 || (|select0));
      assert (!alloc1 || (|select1));
    end
  end

endmodule
