// ============================================================================
// pass_through.sv : records back to raw link frames
// ============================================================================

module pass_through
  import mdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  record_t     rec,

  output logic        ent_valid,
  input  logic        ent_ready,
  output logic [63:0] ent_data,
  output logic [3:0]  ent_bytes,
  output logic        ent_last,
  output logic        ent_close,
  output logic [6:0]  ent_tid
);

  localparam int DGRAM_RECORDS = 32;

  // ==========================================================================
  // CRC-32C over eight and four bytes
  // ==========================================================================
  // The byte-serial CRC loop maps to a deep XOR chain, so each output bit is
  // built instead as the parity of the input bits that reach it.
  function automatic logic [31:0] crc_beat_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = crc32c_byte(c, data[8*i +: 8]);
    return c;
  endfunction

  // mask of output bit j in bits 96j+95 down to 96j
  function automatic logic [32*96-1:0] crc_beat_masks();
    logic [32*96-1:0] masks;
    logic [95:0]      unit;
    logic [31:0]      column;
    masks = '0;
    for (int i = 0; i < 96; i++) begin
      unit   = 96'd1 << i;
      column = crc_beat_serial(unit[95:64], unit[63:0]);
      for (int j = 0; j < 32; j++)
        masks = masks | ((32*96)'(column[j]) << (96*j + i));
    end
    return masks;
  endfunction

  localparam logic [32*96-1:0] CRC_BEAT_MASKS = crc_beat_masks();

  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] c;
    for (int j = 0; j < 32; j++)
      c[j] = ^({crc, data} & CRC_BEAT_MASKS[96*j +: 96]);
    return c;
  endfunction

  function automatic logic [32*32-1:0] crc_zero_word_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int b = 0; b < 4; b++)
        column = crc32c_byte(column, 8'h00);
      for (int j = 0; j < 32; j++)
        masks = masks | ((32*32)'(column[j]) << (32*j + i));
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0] CRC_ZERO_WORD_MASKS = crc_zero_word_masks();

  function automatic logic [31:0] crc_zero_word(input logic [31:0] crc);
    logic [31:0] c;
    for (int j = 0; j < 32; j++)
      c[j] = ^(crc & CRC_ZERO_WORD_MASKS[32*j +: 32]);
    return c;
  endfunction

  // ==========================================================================
  // Held record and frame
  // ==========================================================================
  record_t      held;
  logic         running;
  logic         busy;
  logic [1:0]   beat;
  logic [31:0]  crc;
  logic [4:0]   entries;
  logic [255:0] frame;
  logic [63:0]  beat_data;
  logic         close;
  logic         out_free;

  assign rec_ready = running && !busy;

  always_ff @(posedge clk)
    if (rec_valid && rec_ready)
      held <= rec;

  // W6 is reserved and W7 is replaced by the recomputed CRC in the last beat
  assign frame = {FRAME_RECORD, 2'b00, held.action, held.side, 2'b00, held.eom, 4'b0000,
                  held.level, held.instrument,
                  held.price, held.size, held.iseq, held.cseq, 64'd0};

  always_comb begin
    beat_data = frame[255 - 64*beat -: 64];
    if (beat == 2'd3)
      beat_data = {32'd0, ~crc_zero_word(crc)};
  end

  assign close    = held.eom || entries == 5'(DGRAM_RECORDS - 1);
  assign out_free = !ent_valid || ent_ready;

  // ==========================================================================
  // Beat sequencer
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running   <= 1'b0;
      busy      <= 1'b0;
      beat      <= 2'd0;
      crc       <= '1;
      entries   <= '0;
      ent_valid <= 1'b0;
      ent_bytes <= 4'd0;
      ent_last  <= 1'b0;
      ent_close <= 1'b0;
      ent_tid   <= TID_RAW_RECORD;
    end else begin
      running <= 1'b1;

      if (ent_valid && ent_ready)
        ent_valid <= 1'b0;

      if (rec_valid && rec_ready) begin
        busy <= 1'b1;
        beat <= 2'd0;
        crc  <= '1;
      end

      if (busy && out_free) begin
        ent_valid <= 1'b1;
        ent_bytes <= 4'd8;
        ent_last  <= beat == 2'd3;
        ent_close <= beat == 2'd3 && close;
        ent_tid   <= TID_RAW_RECORD;
        crc       <= crc_beat(crc, beat_data);
        beat      <= beat + 2'd1;
        if (beat == 2'd3) begin
          busy    <= 1'b0;
          entries <= close ? 5'd0 : entries + 5'd1;
        end
      end
    end

  always_ff @(posedge clk)
    if (busy && out_free)
      ent_data <= beat_data;

endmodule
