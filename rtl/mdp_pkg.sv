// ============================================================================
// mdp_pkg.sv : shared types, codes and helper functions
// ============================================================================

package mdp_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int CHANNELS       = 3;
  localparam int INSTRUMENTS    = 256;
  localparam int LEVELS         = 16;
  localparam int FEED_PAIRS     = 4;    // pairs 0..2 channel feeds, 3 snapshot
  localparam int SLOT_CYCLES    = 8;    // validator issue interval
  localparam int FIFO_RECORDS   = 128;
  localparam int MSG_MAX        = 64;   // records per engine message
  localparam int DGRAM_ENTRIES  = 64;   // early close

  // ==========================================================================
  // Link frame types (byte 0 of a frame)
  // ==========================================================================
  localparam logic [7:0] FRAME_RECORD   = 8'hA1;
  localparam logic [7:0] FRAME_IDLE     = 8'hA2;
  localparam logic [7:0] FRAME_MARKER   = 8'hA3;
  localparam logic [31:0] TRAIN_WORD    = 32'h1111_7777;

  // FIFO slot kinds, carried in bits 35:32 of the first word of a slot
  localparam logic [3:0] SLOT_RECORD    = 4'd0;
  localparam logic [3:0] SLOT_MARKER    = 4'd1;
  localparam logic [3:0] SLOT_FAULT     = 4'd2;

  // fault causes, in word 1 of a fault slot
  localparam logic [7:0] FAULT_CRC      = 8'd1;
  localparam logic [7:0] FAULT_FRAMING  = 8'd2;

  // ==========================================================================
  // Back-channel message kinds
  // ==========================================================================
  localparam logic [7:0] BACK_RESUME    = 8'h01;
  localparam logic [7:0] BACK_REJOIN    = 8'h02;
  localparam logic [7:0] BACK_CREDIT    = 8'h03;
  localparam logic [15:0] BACK_PREAMBLE = 16'h5555;
  localparam logic [15:0] BACK_SYNC     = 16'hF628;

  // ==========================================================================
  // Record actions and sides
  // ==========================================================================
  localparam logic [1:0] ACT_NEW        = 2'd0;
  localparam logic [1:0] ACT_CHANGE     = 2'd1;
  localparam logic [1:0] ACT_DELETE     = 2'd2;
  localparam logic [1:0] ACT_TRADE      = 2'd3;
  localparam logic       SIDE_BID       = 1'b0;
  localparam logic       SIDE_ASK       = 1'b1;

  // ==========================================================================
  // Reject reasons and instrument status
  // ==========================================================================
  localparam logic [3:0] REASON_NONE        = 4'd0;
  localparam logic [3:0] REASON_ABSENT      = 4'd1;
  localparam logic [3:0] REASON_ORDER       = 4'd2;
  localparam logic [3:0] REASON_CROSSED     = 4'd3;
  localparam logic [3:0] REASON_ZERO_SIZE   = 4'd4;
  localparam logic [3:0] REASON_SEQ_GAP     = 4'd5;
  localparam logic [3:0] REASON_ACTION      = 4'd6;   // reserved, never given
  localparam logic [3:0] REASON_CHANNEL     = 4'd7;
  localparam logic [3:0] REASON_TRADE_PRICE = 4'd8;
  localparam logic [3:0] REASON_TRADE_SIZE  = 4'd9;

  localparam logic [3:0] STATUS_GOOD            = 4'd0;
  localparam logic [3:0] STATUS_QUARANTINED     = 4'd1;
  localparam logic [3:0] STATUS_RESYNCED        = 4'd2;
  localparam logic [3:0] STATUS_ALL_QUARANTINED = 4'd3;
  localparam logic [3:0] STATUS_START_OF_DAY    = 4'd4;

  // ==========================================================================
  // FAST template identifiers
  // ==========================================================================
  localparam logic [6:0] TID_RAW_RECORD     = 7'd0;   // pass-through image only
  localparam logic [6:0] TID_BOOK_UPDATE    = 7'd1;
  localparam logic [6:0] TID_STATUS         = 7'd2;
  localparam logic [6:0] TID_SNAPSHOT       = 7'd3;
  localparam logic [6:0] TID_TRADE          = 7'd4;

  // ==========================================================================
  // Decoded record, link receiver to validator
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  action;
    logic        side;
    logic        eom;
    logic [3:0]  level;        // 0..15 for levels 1..16
    logic [7:0]  instrument;
    logic [31:0] price;
    logic [31:0] size;
    logic [31:0] iseq;
    logic [63:0] cseq;
  } record_t;

  // ==========================================================================
  // Validator event, validator to encoder
  // ==========================================================================
  localparam logic [1:0] EVENT_UPDATE = 2'd0;
  localparam logic [1:0] EVENT_STATUS = 2'd1;
  localparam logic [1:0] EVENT_CLOSE  = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        eom;          // close the datagram after this event
    logic [1:0]  action;
    logic        side;
    logic [3:0]  level;
    logic [7:0]  instrument;
    logic [31:0] price;
    logic [31:0] size;
    logic [31:0] iseq;
    logic [3:0]  status;
    logic [3:0]  reason;
  } event_t;

  // ==========================================================================
  // Reject-log entry, validator to management port
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  channel;
    logic [7:0]  reason;
    logic [7:0]  instrument;
    logic [1:0]  action;
    logic        side;
    logic        eom;
    logic [3:0]  level;
    logic [31:0] price;
    logic [31:0] size;
    logic [31:0] iseq;
    logic [31:0] cseq_low;
  } reject_t;

  // ==========================================================================
  // Level word in a side row: {price, size}, size zero when empty
  // ==========================================================================
  typedef struct packed {
    logic [31:0] price;
    logic [31:0] size;
  } level_t;

  // ==========================================================================
  // Side row of a book: occupied flags and levels, level 0 at the touch
  // ==========================================================================
  typedef struct packed {
    logic [LEVELS-1:0]   occupied;
    level_t [LEVELS-1:0] level;
  } row_t;

  // ==========================================================================
  // Link status, link receiver to register bank (core domain)
  // ==========================================================================
  typedef struct packed {
    logic        open;              // epoch open, records accepted
    logic        trained;           // word domain aligned, synchronized
    logic        rejoin;            // no sequence known yet
    logic [7:0]  epoch;
    logic [63:0] last_cseq;
    logic [31:0] records;           // accepted records
    logic [15:0] crc_faults;
    logic [15:0] framing_faults;
    logic [15:0] clock_losses;
    logic [15:0] sequence_faults;
    logic [15:0] epochs;
    logic [15:0] marker_timeouts;
  } link_status_t;

  // ==========================================================================
  // Feed port registers, core domain, stable while the port is disabled
  // ==========================================================================
  typedef struct packed {
    logic        enable;
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  ttl;
  } port_cfg_t;

  // ==========================================================================
  // CRC helpers
  // ==========================================================================

  // CRC-32C (Castagnoli), reflected, one byte
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'h82F6_3B78 : (c >> 1);
    return c;
  endfunction

  // CRC-32 (IEEE 802.3), reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  // ==========================================================================
  // Gray code
  // ==========================================================================
  function automatic logic [7:0] bin2gray8(input logic [7:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [15:0] gray2bin16(input logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int i = 14; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [7:0] gray2bin8(input logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int i = 6; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
