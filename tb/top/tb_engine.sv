// ============================================================================
// tb_engine.sv : matching-engine link model at the bit level
// ============================================================================

module tb_engine
  import tb_top_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic       clk_p,
  output logic [3:0] data_p,
  input  logic       back_p
);

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings, written by the testbench before start
  // ==========================================================================
  real ppm_offset       = 0.0;
  real ppm_wander       = 0.0;
  real wander_period_ns = 40000.0;
  int  log_fd           = 0;
  bit  started          = 1'b0;

  // ==========================================================================
  // Record stream
  // ==========================================================================
  logic [31:0] stream_words [$];
  int          stream_kind  [$];
  int          stream_first [$];
  int          stream_second [$];
  int          stream_gaps  [$];
  int          records      = 0;
  longint      base_cseq    = 0;

  // One record a line: injection kind, two parameters, idle frames before
  // its first transmission and the eight frame words, all in hex.
  function automatic bit load(input string path);
    int          fd;
    int          fields;
    int          kind;
    int          first;
    int          second;
    int          gap;
    logic [31:0] w [8];
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n", kind, first, second, gap,
                       w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]);
      if (fields == 12) begin
        for (int i = 0; i < 8; i++) stream_words.push_back(w[i]);
        stream_kind.push_back(kind);
        stream_first.push_back(first);
        stream_second.push_back(second);
        stream_gaps.push_back(gap);
        if (records == 0) base_cseq = {w[4], w[5]};
        records++;
      end else if (fields > 0) begin
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Replay state
  // ==========================================================================
  int     acted_epoch    = -1;
  int     epoch          = 0;
  longint next_send      = 0;
  longint limit          = -1;
  longint acknowledged   = -1;
  bit     epoch_pending  = 1'b0;
  bit     first_training = 1'b1;
  int     first_sent     = 0;        // records sent at least once
  int     hold_index     = 32'h7FFF_FFFF;
  int     overrun_end    = 0;        // first sends below this ignore the limit
  longint rejoin_floor   = -1;
  int     gap_left       = -1;
  bit     kill_marker    = 1'b0;
  int     markers_sent   = 0;
  int     messages_taken = 0;
  int     back_errors    = 0;

  // injections
  int   lane_delay [4]  = '{0, 0, 0, 0};
  bit   clock_stopped   = 1'b0;
  int   unit_injection  = INJECT_NONE;
  int   unit_first      = 0;
  int   unit_second     = 0;
  event word_reset_event;
  int   word_reset_frame = 0;

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  typedef enum int {TRAIN_FREE, TRAIN_EPOCH, FRAMES} mode_t;
  typedef enum int {UNIT_TRAIN, UNIT_MARKER, UNIT_RECORD, UNIT_IDLE} unit_t;

  mode_t       mode       = TRAIN_FREE;
  int          train_left = 0;
  logic [31:0] unit_words [8];
  int          unit_length = 0;
  int          unit_half   = 0;
  unit_t       unit_kind   = UNIT_TRAIN;
  longint      unit_cseq   = 0;
  realtime     unit_start  = 0;

  function automatic void seal(input logic [7:0] kind);
    unit_words[0][31:24] = kind;
    unit_words[7]        = frame_crc(unit_words);
  endfunction

  function automatic void next_unit();
    longint index;

    // a resume or rejoin restarts at the next unit boundary
    if (epoch_pending) begin
      epoch_pending  = 1'b0;
      mode           = TRAIN_EPOCH;
      train_left     = first_training ? 256 : 128;
      first_training = 1'b0;
    end

    unit_half      = 0;
    unit_injection = INJECT_NONE;
    if (mode == TRAIN_FREE || (mode == TRAIN_EPOCH && train_left > 0)) begin
      if (mode == TRAIN_EPOCH) train_left--;
      unit_words[0] = TRAIN_WORD;
      unit_length   = 1;
      unit_kind     = UNIT_TRAIN;
      return;
    end

    unit_length = 8;
    for (int i = 0; i < 8; i++) unit_words[i] = '0;

    // marker of the new epoch
    if (mode == TRAIN_EPOCH) begin
      mode          = FRAMES;
      unit_words[1] = 32'(epoch & 8'hFF);
      unit_words[4] = next_send[63:32];
      unit_words[5] = next_send[31:0];
      seal(TYPE_MARKER);
      if (kill_marker) begin
        unit_words[1][0] = ~unit_words[1][0];
        kill_marker      = 1'b0;
      end
      unit_kind = UNIT_MARKER;
      unit_cseq = next_send;
      markers_sent++;
      return;
    end

    // record, or idle while paced or out of credit
    index = next_send - base_cseq;
    if (index >= 0 && index < records && index < hold_index &&
        (next_send <= limit || (index >= first_sent && index < overrun_end))) begin
      if (index >= first_sent && gap_left < 0) gap_left = stream_gaps[index];
      if (index >= first_sent && gap_left > 0) begin
        gap_left--;
      end else begin
        for (int i = 0; i < 8; i++) unit_words[i] = stream_words[8*index + i];
        if (index >= first_sent) begin
          unit_injection = stream_kind[index];
          unit_first     = stream_first[index];
          unit_second    = stream_second[index];
          if (unit_injection == INJECT_CRC || unit_injection == INJECT_MARKER) begin
            unit_words[unit_first & 7][unit_second & 31] = ~unit_words[unit_first & 7][unit_second & 31];
            if (unit_injection == INJECT_MARKER) kill_marker = 1'b1;
          end
          if (unit_injection == INJECT_OVERRUN) overrun_end = 32'(index) + 1 + unit_first;
          first_sent = 32'(index) + 1;
        end
        gap_left  = -1;
        unit_kind = UNIT_RECORD;
        unit_cseq = next_send;
        next_send++;
        return;
      end
    end
    seal(TYPE_IDLE);
    unit_kind = UNIT_IDLE;
  endfunction

  function automatic logic [15:0] next_half();
    logic [15:0] half;
    if (unit_half >= 2 * unit_length) next_unit();
    half = unit_half[0] ? unit_words[unit_half >> 1][15:0] : unit_words[unit_half >> 1][31:16];
    unit_half++;
    return half;
  endfunction

  // ==========================================================================
  // Forwarded clock with offset and wander
  // ==========================================================================
  // Half a unit interval, 833.3 ps at 300 MHz. The wander is a triangle
  // between offset - wander and offset + wander.
  function automatic real half_bit();
    real phase;
    real ppm;
    phase = $realtime / 1000.0 / wander_period_ns;
    phase = phase - $floor(phase);
    ppm   = ppm_offset + ppm_wander * (4.0 * (phase < 0.5 ? phase : 1.0 - phase) - 1.0);
    return 833.33333 / (1.0 + ppm * 1.0e-6);
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [7:0] history [4];
  realtime    edge_time;
  logic [15:0] half;

  initial begin
    clk_p  = 1'b0;
    data_p = 4'd0;
    for (int lane = 0; lane < 4; lane++) history[lane] = '0;
    wait (started);
    edge_time = $realtime;
    forever begin
      half = next_half();
      if (unit_half == 1) unit_start = $realtime;
      if (unit_kind == UNIT_RECORD) inject(unit_half - 1);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          history[lane] = {history[lane][6:0], half[4*lane + 3 - bit_index]};
          data_p[lane]  = history[lane][lane_delay[lane]];
        end
        edge_time += half_bit();
        #(edge_time - $realtime);
        if (!clock_stopped || clk_p) clk_p = ~clk_p;
        edge_time += half_bit();
        #(edge_time - $realtime);
      end
      if (unit_half == 2 * unit_length && log_fd != 0) begin
        if (unit_kind == UNIT_RECORD)
          $fwrite(log_fd, "S %0d %0d %0d %0.0f %0.0f\n", LINK, unit_cseq, epoch, unit_start, $realtime);
        else if (unit_kind == UNIT_MARKER)
          $fwrite(log_fd, "M %0d %0d %0d %0.0f\n", LINK, unit_cseq, epoch, $realtime);
      end
    end
  end

  // ==========================================================================
  // Link events of a record's first transmission
  // ==========================================================================
  // Called before each half-word of a record goes out. A lane slip or a
  // rotation starts at the record's first bit, a clock loss and a word-domain
  // reset after the word named by the first parameter.
  task automatic inject(input int half_index);
    case (unit_injection)
      INJECT_SLIP:
        if (half_index == 0) slip(unit_first & 3, unit_second);
      INJECT_ROTATE:
        if (half_index == 0)
          for (int lane = 0; lane < 4; lane++) lane_delay[lane] = (lane_delay[lane] + unit_first) & 7;
      INJECT_CLOCK:
        if (half_index == 2 * (unit_first + 1) && unit_first < 7)
          fork stop_clock(real'(unit_second)); join_none
      INJECT_WORD_RESET:
        if (half_index == 2 * unit_first) begin
          word_reset_frame = unit_second;
          -> word_reset_event;
        end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Back channel
  // ==========================================================================
  // Sixteen samples a bit on both clock edges. The bit is taken half a bit
  // after the last transition, which needs no phase relation to the word
  // clock of the receiver.
  logic         back_last   = 1'b0;
  int           back_phase  = 0;
  logic [159:0] back_window = '0;

  task automatic take_message(input logic [159:0] message);
    int     kind;
    int     message_epoch;
    longint message_ack;
    int     credit;
    kind          = int'(message[127:120]);
    message_epoch = int'(message[119:112]);
    message_ack   = longint'(message[111:48]);
    credit        = int'(message[47:32]);
    messages_taken++;
    if (log_fd != 0)
      $fwrite(log_fd, "B %0d %0.0f %0d %0d %0d %0d\n", LINK, $realtime, kind, message_epoch,
              message_ack, credit);

    if ((kind == KIND_RESUME || kind == KIND_REJOIN) && message_epoch != acted_epoch) begin
      acted_epoch = message_epoch;
      epoch       = message_epoch;
      // A rejoin starts from the oldest unacknowledged record, or from the
      // point where the testbench holds the engine for a host operation.
      if (kind == KIND_RESUME) next_send = message_ack + 1;
      else                     next_send = acknowledged >= base_cseq ? acknowledged + 1 : base_cseq;
      if (kind == KIND_REJOIN && rejoin_floor > next_send) next_send = rejoin_floor;
      limit         = next_send - 1;
      gap_left      = -1;
      epoch_pending = 1'b1;
    end else if (kind == KIND_CREDIT && message_epoch == acted_epoch) begin
      if (message_ack > acknowledged) acknowledged = message_ack;
      limit = message_ack + longint'(credit);
    end
  endtask

  always @(clk_p) begin
    if (back_p != back_last) begin
      back_last  = back_p;
      back_phase = 0;
    end else begin
      back_phase++;
    end
    if (back_phase % 16 == 8) begin
      back_window = {back_window[158:0], back_p};
      if (back_window[159:128] == BACK_HEAD) begin
        if (back_crc(back_window[127:32]) == back_window[31:0]) begin
          take_message(back_window);
          back_window = '0;
        end else begin
          back_errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Controls
  // ==========================================================================
  function automatic int acknowledged_records();
    return acknowledged < base_cseq ? 0 : int'(acknowledged - base_cseq + 1);
  endfunction

  task automatic stop_clock(input real duration_ns);
    clock_stopped = 1'b1;
    #(duration_ns * 1000.0);
    clock_stopped = 1'b0;
  endtask

  function automatic void slip(input int lane, input int bits);
    lane_delay[lane] = (lane_delay[lane] + bits) & 7;
  endfunction

endmodule
