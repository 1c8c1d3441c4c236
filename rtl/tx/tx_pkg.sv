// ============================================================================
// tx_pkg.sv : feed transmit sizes and stream phases
// ============================================================================

package tx_pkg;

  // ==========================================================================
  // Feed buffer
  // ==========================================================================
  localparam int BUFFER_WORDS   = 1536;               // three EBRs of 512 x 32
  localparam int LARGEST_BYTES  = 7 + 20 + 32 * 22 + 31 * 21;  // 1,382
  localparam int LARGEST_WORDS  = (LARGEST_BYTES + 3) / 4;
  localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS;
  localparam int DESCRIPTORS    = 8;

  // restart datagram copies after a power reset, numbers 0 to 16
  localparam int RESTART_COPIES = 17;

  // descriptor word: start word, payload bytes, payload sum
  localparam int DESCRIPTOR_BITS = 11 + 11 + 16;

  // ==========================================================================
  // Frame layout, bytes
  // ==========================================================================
  localparam int HEADER_BYTES   = 42;                 // Ethernet, IPv4, UDP
  localparam int PAYLOAD_MIN    = 60 - HEADER_BYTES;  // below this, pad
  localparam int GAP_BYTES      = 12;
  localparam int TAIL_STAGES    = 3;                  // byte select to FCS, each MAC

  // ==========================================================================
  // Byte stream phases, reader to MACs
  // ==========================================================================
  typedef enum logic [2:0] {
    PHASE_IDLE     = 3'd0,
    PHASE_PREAMBLE = 3'd1,
    PHASE_HEADER   = 3'd2,
    PHASE_PAYLOAD  = 3'd3,
    PHASE_PAD      = 3'd4,
    PHASE_FCS      = 3'd5,
    PHASE_GAP      = 3'd6
  } phase_t;

  function automatic logic [10:0] next_word(input logic [10:0] address);
    return (address == 11'(BUFFER_WORDS - 1)) ? 11'd0 : address + 11'd1;
  endfunction

  function automatic logic [3:0] bin2gray4(input logic [3:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [3:0] gray2bin4(input logic [3:0] g);
    return {g[3], ^g[3:2], ^g[3:1], ^g[3:0]};
  endfunction

endpackage
