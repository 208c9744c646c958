// ============================================================================
// dwm_model.sv        Reference model of the write-mirror engine
// ============================================================================

`timescale 1ns/1ps

package dwm_model_pkg;

  typedef logic [4095:0] segment_t;
  typedef logic [255:0]  beat_t;

  localparam logic [63:0] CRC64_POLY  = 64'hC96C5795D7870F42;
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;

  localparam int KIND_DATA = 1;
  localparam int KIND_REF  = 2;
  localparam int KIND_INIT = 3;

  localparam int OP_NEW  = 0;
  localparam int OP_REF  = 1;
  localparam int OP_SYNC = 2;

  // Decisions this far back may still have read the cache before an older
  // eviction was written, so a hit on the evicted entry is accepted from them.
  // Nine lookups at most start behind the evicting miss before its insert is written.
  localparam int STALE_REACH = 9;

  // ==========================================================================
  // CRCs
  // ==========================================================================

  function automatic logic [63:0] crc64_xz(input segment_t data, input int bits);
    logic [63:0] crc;
    logic        feedback;
    crc = '1;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[0] ^ data[i];
      crc      = crc >> 1;
      if (feedback)
        crc = crc ^ CRC64_POLY;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32c(input segment_t data, input int bits);
    logic [31:0] crc;
    logic        feedback;
    crc = '1;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[0] ^ data[i];
      crc      = crc >> 1;
      if (feedback)
        crc = crc ^ CRC32C_POLY;
    end
    return ~crc;
  endfunction

  // Returns the number of failed known-answer checks
  function automatic int crc_self_test();
    logic [63:0] fingerprints [3];
    logic [31:0] payloads     [3];
    beat_t       data_example;
    beat_t       ref_example;
    segment_t    text;
    string       check;
    int          failures;

    // Values of the interface tables: segments of 0x00, k mod 256 and 0xFF
    fingerprints = '{64'h6992EB22AC5BFC6C, 64'hD238C71341928567, 64'h4F4E359C5990AE53};
    payloads     = '{32'h30FCEDC0,         32'hAE10EE5A,         32'h5BD99297};
    data_example = {32'h8B0115B1, 104'd0, 32'h30FCEDC0, 16'd0, 24'd0, 24'd1, 16'd0, 8'h01};
    ref_example  = {32'h1D463785, 104'd0, 32'h30FCEDC0, 16'd0, 24'd1, 24'd2, 16'd1, 8'h12};
    failures     = 0;

    check = "123456789";
    text  = '0;
    for (int k = 0; k < 9; k++)
      text[8*k +: 8] = check[k];
    if (crc64_xz(text, 72) != 64'h995DC9BBDF1939FA || crc32c(text, 72) != 32'hE3069283) begin
      $display("ERROR check values %h %h", crc64_xz(text, 72), crc32c(text, 72));
      failures++;
    end

    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k < 512; k++)
        text[8*k +: 8] = pattern == 0 ? 8'h00 : (pattern == 1 ? 8'(k) : 8'hFF);
      if (crc64_xz(text, 4096) != fingerprints[pattern] || crc32c(text, 4096) != payloads[pattern]) begin
        $display("ERROR segment pattern %0d: fingerprint %h payload CRC %h", pattern,
                 crc64_xz(text, 4096), crc32c(text, 4096));
        failures++;
      end
    end

    if (frame_header(KIND_DATA, 0, 16'd0, 24'd1, 24'd0, 16'd0, payloads[0]) !== data_example
        || frame_header(KIND_REF, 1, 16'd1, 24'd2, 24'd1, 16'd0, payloads[0]) !== ref_example
        || init_header(16'd0, 8'd0) !== {32'h141B2CC4, 224'd3}) begin
      $display("ERROR example headers");
      failures++;
    end
    return failures;
  endfunction

  // ==========================================================================
  // Header beats
  // ==========================================================================

  function automatic beat_t frame_header(input int kind, input bit lane, input logic [15:0] seq,
                                         input logic [23:0] handle, input logic [23:0] ref_handle,
                                         input logic [15:0] ref_seq, input logic [31:0] payload_crc);
    beat_t header;
    header          = '0;
    header[3:0]     = kind[3:0];
    header[4]       = lane;
    header[23:8]    = seq;
    header[47:24]   = handle;
    header[71:48]   = ref_handle;
    header[87:72]   = ref_seq;
    header[119:88]  = payload_crc;
    header[255:224] = crc32c({3840'b0, header}, 224);
    return header;
  endfunction

  function automatic beat_t init_header(input logic [15:0] next_seq, input logic [7:0] epoch);
    beat_t header;
    header          = '0;
    header[3:0]     = 4'd3;
    header[23:8]    = next_seq;
    header[31:24]   = epoch;
    header[255:224] = crc32c({3840'b0, header}, 224);
    return header;
  endfunction

  // ==========================================================================
  // Segment data
  // ==========================================================================

  class data_block;
    segment_t    data;
    logic [63:0] fingerprint;
    logic [31:0] payload_crc;

    function beat_t beat(int index);
      return data[256*index +: 256];
    endfunction

    function int bank();
      return int'(fingerprint[1:0]);
    endfunction

    function int set_index();
      return int'(fingerprint[9:2]);
    endfunction

    function logic [22:0] tag();
      return fingerprint[32:10];
    endfunction
  endclass

  // Sets the last 64 bits of a segment so that its fingerprint takes a chosen
  // value. The CRC is affine in the data, and the last 64 message bits map
  // one to one onto the register, so a 64 x 64 inverse does it.
  class fingerprint_solver;
    logic [63:0] inverse_rows [64];
    logic [63:0] zero_fingerprint;
    bit          ready;

    function void build();
      logic [63:0] rows [64];
      logic [63:0] column;
      logic [63:0] swap;
      segment_t    unit;
      int          pivot;
      zero_fingerprint = crc64_xz('0, 4096);
      foreach (rows[r]) begin
        rows[r]         = '0;
        inverse_rows[r] = 64'd1 << r;
      end
      for (int k = 0; k < 64; k++) begin
        unit           = '0;
        unit[4032 + k] = 1'b1;
        column         = crc64_xz(unit, 4096) ^ zero_fingerprint;
        for (int r = 0; r < 64; r++)
          rows[r][k] = column[r];
      end

      // Gauss-Jordan over GF(2)
      for (int c = 0; c < 64; c++) begin
        pivot = -1;
        for (int r = c; r < 64; r++)
          if (pivot < 0 && rows[r][c])
            pivot = r;
        if (pivot < 0)
          $fatal(1, "fingerprint solver matrix is singular");
        swap = rows[c];         rows[c]         = rows[pivot];         rows[pivot]         = swap;
        swap = inverse_rows[c]; inverse_rows[c] = inverse_rows[pivot]; inverse_rows[pivot] = swap;
        for (int r = 0; r < 64; r++)
          if (r != c && rows[r][c]) begin
            rows[r]         = rows[r] ^ rows[c];
            inverse_rows[r] = inverse_rows[r] ^ inverse_rows[c];
          end
      end
      ready = 1;
    endfunction

    function segment_t adjust(segment_t data, logic [63:0] target);
      logic [63:0] difference;
      logic [63:0] delta;
      if (!ready)
        build();
      difference = crc64_xz(data, 4096) ^ target;
      for (int r = 0; r < 64; r++)
        delta[r] = ^(inverse_rows[r] & difference);
      data[4095:4032] = data[4095:4032] ^ delta;
      return data;
    endfunction
  endclass

  // Members differ from one base block in data bits 31:0 only. Both CRCs are
  // affine in the data, so a member's values are the base values XOR one
  // column per set bit, which spares the full CRC on long runs.
  class block_family;
    data_block   base;
    logic [63:0] fingerprint_columns [32];
    logic [31:0] payload_columns     [32];

    function new(data_block seed_block);
      segment_t    unit;
      logic [63:0] zero_fingerprint;
      logic [31:0] zero_payload;
      base             = seed_block;
      zero_fingerprint = crc64_xz('0, 4096);
      zero_payload     = crc32c('0, 4096);
      for (int k = 0; k < 32; k++) begin
        unit                   = '0;
        unit[k]                = 1'b1;
        fingerprint_columns[k] = crc64_xz(unit, 4096) ^ zero_fingerprint;
        payload_columns[k]     = crc32c(unit, 4096) ^ zero_payload;
      end
    endfunction

    function data_block member(logic [31:0] number);
      data_block block;
      block             = new();
      block.data        = base.data;
      block.data[31:0]  = base.data[31:0] ^ number;
      block.fingerprint = base.fingerprint;
      block.payload_crc = base.payload_crc;
      for (int k = 0; k < 32; k++)
        if (number[k]) begin
          block.fingerprint = block.fingerprint ^ fingerprint_columns[k];
          block.payload_crc = block.payload_crc ^ payload_columns[k];
        end
      return block;
    endfunction
  endclass

  // ==========================================================================
  // Segments and decisions
  // ==========================================================================

  class segment_record;
    int          lane;
    logic [23:0] handle;
    data_block   block;
    longint      last_edge;
    bit          isolated;
  endclass

  class decision;
    int            index;
    int            kind;
    segment_record segment;
    logic [23:0]   ref_handle;
    logic [15:0]   ref_seq;
    bit            stale_hit;
    int            evictor;

    function logic [15:0] seq();
      return index[15:0];
    endfunction

    function beat_t header();
      return frame_header(kind, segment.lane[0], seq(), segment.handle,
                          kind == KIND_REF ? ref_handle : 24'd0,
                          kind == KIND_REF ? ref_seq : 16'd0,
                          segment.block.payload_crc);
    endfunction

    function int rc_op();
      return kind == KIND_REF ? OP_REF : OP_NEW;
    endfunction

    function logic [23:0] rc_target();
      return kind == KIND_REF ? ref_handle : segment.handle;
    endfunction
  endclass

  // ==========================================================================
  // Fingerprint cache
  // ==========================================================================

  class eviction_record;
    int          row;
    logic [22:0] tag;
    logic [23:0] handle;
    logic [15:0] seq;
    int          evictor;
  endclass

  class fingerprint_cache;
    bit             valid  [1024][4];
    logic [22:0]    tag    [1024][4];
    logic [23:0]    handle [1024][4];
    logic [15:0]    seq    [1024][4];
    logic [1:0]     pointer [4];
    eviction_record evictions [$];

    function new();
      clear();
      foreach (pointer[b])
        pointer[b] = 2'd0;
    endfunction

    // A recovery clear keeps the rotating pointers, a case the specification leaves open
    function void clear();
      foreach (valid[r, w])
        valid[r][w] = 1'b0;
      evictions.delete();
    endfunction

    function int lookup(int row, logic [22:0] key);
      for (int w = 0; w < 4; w++)
        if (valid[row][w] && tag[row][w] == key)
          return w;
      return -1;
    endfunction

    function int insert(int row, logic [22:0] key, logic [23:0] new_handle, logic [15:0] new_seq,
                        int index);
      int             way;
      int             bank;
      eviction_record gone;
      way  = -1;
      bank = row / 256;
      for (int w = 3; w >= 0; w--)
        if (!valid[row][w])
          way = w;
      if (way < 0) begin
        way           = int'(pointer[bank]);
        pointer[bank] = pointer[bank] + 2'd1;
        gone          = new();
        gone.row     = row;
        gone.tag     = tag[row][way];
        gone.handle  = handle[row][way];
        gone.seq     = seq[row][way];
        gone.evictor = index;
        evictions.push_back(gone);
        if (evictions.size() > 4 * STALE_REACH)
          void'(evictions.pop_front());
      end
      valid[row][way]  = 1'b1;
      tag[row][way]    = key;
      handle[row][way] = new_handle;
      seq[row][way]    = new_seq;
      return way;
    endfunction

    function eviction_record stale_match(int row, logic [22:0] key, logic [23:0] wanted_handle,
                                         int index);
      eviction_record found;
      found = null;
      foreach (evictions[i])
        if (evictions[i].row == row && evictions[i].tag == key
            && evictions[i].handle == wanted_handle
            && index - evictions[i].evictor <= STALE_REACH)
          found = evictions[i];
      return found;
    endfunction
  endclass

  // ==========================================================================
  // Decide stage
  // ==========================================================================

  class dwm_model;
    fingerprint_cache cache;
    segment_record    pending [$];
    decision          decided [int];
    int               next_index;
    int               clear_at_index;
    bit               dedup_enable;
    int               data_frames;
    int               ref_frames;
    int               dropped;
    int               crc_errors;
    int               stale_hits;

    function new(bit dedup);
      cache          = new();
      next_index     = 0;
      clear_at_index = -1;
      dedup_enable   = dedup;
    endfunction

    function void segment_done(segment_record segment);
      pending.push_back(segment);
    endfunction

    // Decides the next segment in the order in which fingerprints became
    // final. The hint (kind and referenced handle seen at a port) only picks
    // between outcomes that both follow the rules, never overrides them.
    function decision decide_next(int hint_kind, logic [23:0] hint_ref_handle, bit hint_has_ref);
      decision        result;
      segment_record  segment;
      eviction_record stale;
      int             row;
      int             way;
      if (pending.size() == 0)
        return null;
      segment = pending.pop_front();
      result  = new();
      result.index   = next_index;
      result.segment = segment;
      if (next_index == clear_at_index)
        cache.clear();
      row = segment.block.bank() * 256 + segment.block.set_index();

      if (!dedup_enable) begin
        result.kind = KIND_DATA;
      end else begin
        way = cache.lookup(row, segment.block.tag());
        if (way >= 0) begin
          result.kind       = KIND_REF;
          result.ref_handle = cache.handle[row][way];
          result.ref_seq    = cache.seq[row][way];
        end else begin
          stale = null;
          if (hint_kind == KIND_REF && hint_has_ref)
            stale = cache.stale_match(row, segment.block.tag(), hint_ref_handle, next_index);
          if (stale != null) begin
            result.kind       = KIND_REF;
            result.ref_handle = stale.handle;
            result.ref_seq    = stale.seq;
            result.stale_hit  = 1;
            result.evictor    = stale.evictor;
            stale_hits++;
          end else begin
            result.kind = KIND_DATA;
            void'(cache.insert(row, segment.block.tag(), segment.handle, next_index[15:0], next_index));
          end
        end
      end

      if (result.kind == KIND_DATA)
        data_frames++;
      else
        ref_frames++;
      decided[next_index] = result;
      next_index++;
      return result;
    endfunction

    function bit is_cached(data_block block);
      return cache.lookup(block.bank() * 256 + block.set_index(), block.tag()) >= 0;
    endfunction
  endclass

endpackage
