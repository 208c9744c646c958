// =============================================================================
// fp_order_queue.sv   In-order fingerprint queue ahead of arbitration
// =============================================================================

module fp_order_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push0_valid,
  input  logic [WIDTH-1:0] push0_data,
  input  logic             push1_valid,
  input  logic [WIDTH-1:0] push1_data,

  input  logic             pop0,
  input  logic             pop1,

  output logic             head0_valid,
  output logic [WIDTH-1:0] head0_data,
  output logic             head1_valid,
  output logic [WIDTH-1:0] head1_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [INDEX_BITS-1:0] write_ptr;
  logic [INDEX_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] count;

  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------

  // Lane 0 goes first when both lanes finish in the same cycle
  logic                  first_valid;
  logic                  second_valid;
  logic [WIDTH-1:0]      first_data;
  logic [INDEX_BITS-1:0] second_ptr;
  logic [1:0]            push_count;
  logic [1:0]            pop_count;

  assign first_valid  = push0_valid || push1_valid;
  assign second_valid = push0_valid && push1_valid;
  assign first_data   = push0_valid ? push0_data : push1_data;
  assign second_ptr   = write_ptr + INDEX_BITS'(1);
  assign push_count   = {1'b0, push0_valid} + {1'b0, push1_valid};
  assign pop_count    = {1'b0, pop0} + {1'b0, pop1};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load_first;
    logic             load_second;
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    assign load_first  = first_valid && (write_ptr == INDEX_BITS'(i));
    assign load_second = second_valid && (second_ptr == INDEX_BITS'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_first || load_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_first ? first_data : push1_data;
    end

    assign entry[i] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + INDEX_BITS'(push_count);
      read_ptr  <= read_ptr + INDEX_BITS'(pop_count);
      count     <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Heads
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] next_ptr;

  assign next_ptr    = read_ptr + INDEX_BITS'(1);
  assign head0_valid = count != '0;
  assign head1_valid = count > COUNT_BITS'(1);
  assign head0_data  = entry[read_ptr];
  assign head1_data  = entry[next_ptr];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count + COUNT_BITS'(push_count) <= COUNT_BITS'(DEPTH) + COUNT_BITS'(pop_count));
      assert (!pop0 || head0_valid);
      assert (!pop1 || (pop0 && head1_valid));
    end
  end

endmodule
