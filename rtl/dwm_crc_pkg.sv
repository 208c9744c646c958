// =============================================================================
// dwm_crc_pkg.sv      CRC-64/XZ and CRC-32C step functions
// =============================================================================

package dwm_crc_pkg;

  // Reflected polynomials
  localparam logic [63:0] CRC64_POLY  = 64'hC96C_5795_D787_0F42;
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;

  // ---------------------------------------------------------------------------
  // CRC-64/XZ
  // ---------------------------------------------------------------------------

  // One byte, least significant bit first
  function automatic logic [63:0] crc64_byte(input logic [63:0] state, input logic [7:0] data);
    logic [63:0] value;
    value = state ^ {56'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = {1'b0, value[63:1]} ^ ({64{value[0]}} & CRC64_POLY);
    end
    return value;
  endfunction

  // One 32-byte beat, byte 0 in bits [7:0]
  function automatic logic [63:0] crc64_beat(input logic [63:0] state, input logic [255:0] data);
    logic [63:0] value;
    value = state;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      value = crc64_byte(value, data[8*byte_index +: 8]);
    end
    return value;
  endfunction

  // Row j of a matrix is the mask of the inputs that feed state bit j. Rows
  // are flattened, row j in bits [n*j +: n] for n inputs, because Icarus
  // accepts no packed array parameters. The data matrix and offset cover bytes
  // 0 to byte_count-1 of a word and are meant for localparams.
  function automatic logic [16383:0] crc64_data_matrix(input int byte_count);
    logic [16383:0] matrix;
    logic [63:0]    column;
    logic [255:0]   word;
    for (int i = 0; i < 256; i++) begin
      word   = 256'd1 << i;
      column = 64'd0;
      for (int k = 0; k < byte_count; k++) begin
        column = crc64_byte(column, word[8*k +: 8]);
      end
      for (int j = 0; j < 64; j++) begin
        matrix[256*j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  // Initial value and xorout, both all ones, as one constant
  function automatic logic [63:0] crc64_data_offset(input int byte_count);
    logic [63:0] value;
    value = {64{1'b1}};
    for (int k = 0; k < byte_count; k++) begin
      value = crc64_byte(value, 8'd0);
    end
    return ~value;
  endfunction

  function automatic logic [4095:0] crc64_state_matrix();
    logic [4095:0] matrix;
    logic [63:0]   column;
    for (int i = 0; i < 64; i++) begin
      column = crc64_beat(64'd1 << i, 256'd0);
      for (int j = 0; j < 64; j++) begin
        matrix[64*j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32C
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc32c_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] value;
    value = state ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = {1'b0, value[31:1]} ^ ({32{value[0]}} & CRC32C_POLY);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32c_beat(input logic [31:0] state, input logic [255:0] data);
    logic [31:0] value;
    value = state;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      value = crc32c_byte(value, data[8*byte_index +: 8]);
    end
    return value;
  endfunction

  function automatic logic [8191:0] crc32c_data_matrix(input int byte_count);
    logic [8191:0] matrix;
    logic [31:0]   column;
    logic [255:0]  word;
    for (int i = 0; i < 256; i++) begin
      word   = 256'd1 << i;
      column = 32'd0;
      for (int k = 0; k < byte_count; k++) begin
        column = crc32c_byte(column, word[8*k +: 8]);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[256*j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc32c_data_offset(input int byte_count);
    logic [31:0] value;
    value = {32{1'b1}};
    for (int k = 0; k < byte_count; k++) begin
      value = crc32c_byte(value, 8'd0);
    end
    return ~value;
  endfunction

  function automatic logic [1023:0] crc32c_state_matrix();
    logic [1023:0] matrix;
    logic [31:0]   column;
    for (int i = 0; i < 32; i++) begin
      column = crc32c_beat(32'd1 << i, 256'd0);
      for (int j = 0; j < 32; j++) begin
        matrix[32*j + i] = column[j];
      end
    end
    return matrix;
  endfunction

endpackage
