// ============================================================================
// tb_top_pkg.sv : testbench constants and CRC helpers
// ============================================================================

package tb_top_pkg;

  // ==========================================================================
  // Link codes
  // ==========================================================================
  localparam logic [31:0] TRAIN_WORD    = 32'h1111_7777;
  localparam logic [7:0]  TYPE_IDLE     = 8'hA2;
  localparam logic [7:0]  TYPE_MARKER   = 8'hA3;
  localparam logic [31:0] BACK_HEAD     = 32'h5555_F628;
  localparam int          KIND_RESUME   = 1;
  localparam int          KIND_REJOIN   = 2;
  localparam int          KIND_CREDIT   = 3;

  // link events of a record's first transmission, as in the stream file
  localparam int INJECT_NONE       = 0;
  localparam int INJECT_CRC        = 1;    // word, bit flipped
  localparam int INJECT_SLIP       = 2;    // lane, bits late
  localparam int INJECT_ROTATE     = 3;    // bits late on every lane
  localparam int INJECT_CLOCK      = 4;    // word, ns stopped
  localparam int INJECT_MARKER     = 5;    // word, bit flipped, next marker destroyed
  localparam int INJECT_WORD_RESET = 6;    // word, management frame that asks for it
  localparam int INJECT_OVERRUN    = 7;    // records sent past the limit

  // ==========================================================================
  // CRC-32C, reflected, polynomial 0x1EDC6F41
  // ==========================================================================
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'h82F6_3B78 : (c >> 1);
    return c;
  endfunction

  // CRC of words W0 to W6, taken byte by byte in link order
  function automatic logic [31:0] frame_crc(input logic [31:0] words [8]);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int w = 0; w < 7; w++)
      for (int b = 3; b >= 0; b--)
        c = crc32c_byte(c, words[w][8*b +: 8]);
    return ~c;
  endfunction

  // CRC of the 12 bytes from kind to credit of a back-channel message
  function automatic logic [31:0] back_crc(input logic [95:0] fields);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int b = 11; b >= 0; b--)
      c = crc32c_byte(c, fields[8*b +: 8]);
    return ~c;
  endfunction

endpackage
