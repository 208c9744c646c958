// =============================================================================
// fp_bank.sv          Cache bank with two macros and tag compare
// =============================================================================

module fp_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Access loaded into the address register this cycle
  input  logic         access_lookup,
  input  logic         access_read,
  input  logic         access_write,
  input  logic         access_clear,
  input  logic [7:0]   access_set,
  input  logic [1:0]   access_way,

  // New entry, held by the insert engine through the write cycle
  input  logic [63:0]  insert_entry,

  // Lookup tag, loaded in the cycle before the read
  input  logic         tag_load,
  input  logic [22:0]  tag_value,

  output logic         read_hit,
  output logic [39:0]  read_payload,
  output logic [3:0]   read_invalid,
  output logic         insert_data_ready
);

  // ---------------------------------------------------------------------------
  // Address register
  // ---------------------------------------------------------------------------

  logic       access_any;
  logic [1:0] access_macro;
  logic [1:0] ce_next;
  logic [1:0] we_next;

  assign access_any      = access_lookup || access_read || access_write || access_clear;
  assign access_macro[0] = !access_way[1];
  assign access_macro[1] = access_way[1];

  for (genvar m = 0; m < 2; m++) begin : g_enable
    assign ce_next[m] = access_lookup || access_clear
                        || ((access_read || access_write) && access_macro[m]);
    assign we_next[m] = access_clear || (access_write && access_macro[m]);
  end

  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic       write_clear;
  logic       way_odd;
  logic       way_macro;
  logic       insert_read_q;
  logic       insert_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce      <= 2'b00;
      macro_we      <= 2'b00;
      insert_read_q <= 1'b0;
      insert_data_q <= 1'b0;
    end else begin
      macro_ce      <= ce_next;
      macro_we      <= we_next;
      insert_read_q <= access_read;
      insert_data_q <= insert_read_q;
    end
  end

  logic [7:0] macro_addr;
  logic       addr_clk;

  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (access_any),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    macro_addr  <= access_set;
    write_clear <= access_clear;
    way_odd     <= access_way[0];
    way_macro   <= access_way[1];
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Both macros of the bank share one write bus, because an insert writes one
  // of them and the clear writes zeros to both.
  logic [63:0]  insert_hold;
  logic [127:0] write_data;
  logic [127:0] macro_rdata [2];

  always_comb begin
    if (write_clear) begin
      write_data = '0;
    end else if (way_odd) begin
      write_data = {insert_entry, insert_hold};
    end else begin
      write_data = {insert_hold, insert_entry};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_fp u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr),
      .wdata (write_data),
      .rdata (macro_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------

  // The tag is registered beside the compare, so that the macro output
  // meets a flop and not the lookup port select.
  logic [22:0] compare_tag;
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_load),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    compare_tag <= tag_value;
  end

  logic [63:0] way_entry [4];
  logic [3:0]  way_hit;

  always_comb begin
    way_entry[0] = macro_rdata[0][63:0];
    way_entry[1] = macro_rdata[0][127:64];
    way_entry[2] = macro_rdata[1][63:0];
    way_entry[3] = macro_rdata[1][127:64];
  end

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign read_invalid[w] = !way_entry[w][63];
    assign way_hit[w]      = way_entry[w][63] && (way_entry[w][62:40] == compare_tag);
  end

  // A tag is stored in one way at most, so the payload is an AND-OR select
  always_comb begin
    read_payload = '0;
    for (int w = 0; w < 4; w++) begin
      read_payload = read_payload | ({40{way_hit[w]}} & way_entry[w][39:0]);
    end
  end

  assign read_hit = |way_hit;

  // ---------------------------------------------------------------------------
  // Insert read data
  // ---------------------------------------------------------------------------

  // The other way of the word is kept until the write, since the macros have
  // no write mask.
  logic read_odd;
  logic read_macro;
  logic hold_clk;

  always_ff @(posedge clk) begin
    read_odd   <= way_odd;
    read_macro <= way_macro;
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (insert_data_q),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (read_odd) begin
      insert_hold <= macro_rdata[read_macro][63:0];
    end else begin
      insert_hold <= macro_rdata[read_macro][127:64];
    end
  end

  assign insert_data_ready = insert_data_q;

endmodule
