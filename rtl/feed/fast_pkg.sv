// ============================================================================
// fast_pkg.sv : FAST stop-bit coding and entry chunks
// ============================================================================

package fast_pkg;

  localparam logic [7:0] PMAP_PLAIN   = 8'h80;
  localparam logic [7:0] PMAP_WITH_ID = 8'hC0;
  localparam int         PART_BYTES   = 5;

  // ==========================================================================
  // Entry chunk: up to eight coded bytes, right-aligned
  // ==========================================================================
  typedef struct packed {
    logic [63:0] bytes;
    logic [3:0]  length;
  } chunk_t;

  typedef struct packed {
    logic [39:0] bytes;
    logic [2:0]  length;
  } part_t;

  // ==========================================================================
  // Stop-bit codes, right-aligned, stop bit on the lowest byte
  // ==========================================================================
  // Signed values arrive sign-extended to 64 bits and never need the top
  // groups, so the value is widened with zeros for the 64-bit unsigned case.
  function automatic logic [79:0] stop_bit_code(input logic [63:0] value);
    logic [69:0] wide;
    logic [79:0] code;
    wide = {6'd0, value};
    for (int g = 0; g < 10; g++)
      code[8*g +: 8] = {g == 0, wide[7*g +: 7]};
    return code;
  endfunction

  // ==========================================================================
  // Groups in use, bit g set when group g is sent
  // ==========================================================================
  // The group mask is a thermometer code, so it masks the code bytes and
  // gives each part's length without decoding a byte count first.
  function automatic logic [9:0] unsigned_groups(input logic [63:0] value);
    logic [9:0] groups;
    groups[0] = 1'b1;
    for (int g = 1; g < 10; g++)
      groups[g] = |(value >> (7*g));
    return groups;
  endfunction

  // A signed value needs group g when bits 63 down to 7g-1 are not all equal.
  function automatic logic [9:0] signed_groups(input logic [63:0] value);
    logic [9:0]  groups;
    logic [63:0] high_mask;
    groups[0] = 1'b1;
    for (int g = 1; g < 10; g++) begin
      high_mask = ~((64'd1 << (7*g - 1)) - 64'd1);
      groups[g] = (value & high_mask) != 64'd0 && (value & high_mask) != high_mask;
    end
    return groups;
  endfunction

  // ==========================================================================
  // Parts of a code longer than one chunk allows, part 0 lowest
  // ==========================================================================
  function automatic part_t code_part(input logic [79:0] code, input logic [9:0] groups,
                                      input int part);
    part_t      result;
    logic [4:0] used;
    used = groups[PART_BYTES*part +: PART_BYTES];
    for (int b = 0; b < PART_BYTES; b++)
      result.bytes[8*b +: 8] = used[b] ? code[40*part + 8*b +: 8] : 8'h00;
    result.length = {used[3], used[1] && !used[3],
                     (used[0] && !used[1]) || (used[2] && !used[3]) || used[4]};
    return result;
  endfunction

  function automatic part_t unsigned_part(input logic [63:0] value, input int part);
    return code_part(stop_bit_code(value), unsigned_groups(value), part);
  endfunction

  function automatic part_t signed_part(input logic [63:0] value, input int part);
    return code_part(stop_bit_code(value), signed_groups(value), part);
  endfunction

  // ==========================================================================
  // Chunk assembly
  // ==========================================================================
  function automatic chunk_t chunk_append(input chunk_t chunk, input logic [39:0] bytes,
                                          input logic [2:0] length);
    chunk_t      result;
    logic [39:0] mask;
    mask          = ~(40'hFF_FFFF_FFFF << (8*length));
    result.bytes  = (chunk.bytes << (8*length)) | {24'd0, bytes & mask};
    result.length = chunk.length + {1'b0, length};
    return result;
  endfunction

  function automatic chunk_t chunk_add(input chunk_t chunk, input part_t part);
    return chunk_append(chunk, part.bytes, part.length);
  endfunction

endpackage
