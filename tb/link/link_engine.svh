// ============================================================================
// link_engine.svh : engine model, lane driver and back-channel receiver
// ============================================================================

// Included in the body of a testbench module, which imports mdp_pkg and
// declares pin_clk, pin_data, pin_back, expected_record() and WINDOW, the
// credit that every message must carry.

  // ==========================================================================
  // Engine model
  // ==========================================================================
  // The engine keeps to the rules of the link unless a knob below says
  // otherwise. It never sends a record above its limit, answers a resume or
  // rejoin of a new epoch with training, the marker and the records from the
  // acknowledged sequence plus one, and takes absolute values from every
  // message. marker_hold keeps it training after it has acted on a message,
  // which an engine may do for as long as it likes.
  longint unsigned engine_next;
  longint unsigned engine_stop;
  longint unsigned engine_limit;
  longint unsigned engine_rejoin_seq;
  bit              engine_limit_valid;
  bit              engine_acted;
  bit              engine_first;
  logic [7:0]      engine_epoch;
  int              engine_training;
  bit              engine_marker_pending;
  logic [31:0]     engine_frame [8];
  int              engine_frame_pos;
  longint unsigned epoch_start_seq [256];
  realtime         marker_sent_time [256];
  int              markers_sent;

  // knobs
  longint unsigned corrupt_seq;
  longint unsigned skip_seq;
  bit              corrupt_marker;
  bit              corrupt_idle;
  bit              stray_marker;
  int              marker_offset;
  bit              marker_hold;
  bit              ignore_credit;

  function automatic logic [31:0] frame_crc(input logic [31:0] words [8]);
    logic [31:0] crc;
    crc = '1;
    for (int w = 0; w < 7; w++)
      for (int b = 3; b >= 0; b--)
        crc = crc32c_byte(crc, words[w][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic void build_record(input longint unsigned seq);
    record_t r;
    r = expected_record(seq);
    engine_frame[0] = {FRAME_RECORD, 2'b0, r.action, r.side, 2'b0, r.eom, 4'b0, r.level, r.instrument};
    engine_frame[1] = r.price;
    engine_frame[2] = r.size;
    engine_frame[3] = r.iseq;
    engine_frame[4] = seq[63:32];
    engine_frame[5] = seq[31:0];
    engine_frame[6] = '0;
    engine_frame[7] = frame_crc(engine_frame);
    if (seq == corrupt_seq) begin
      engine_frame[2] = engine_frame[2] ^ 32'h0000_0400;
      corrupt_seq     = '0;
    end
  endfunction

  function automatic void build_simple(input logic [7:0] kind, input logic [7:0] epoch,
                                       input longint unsigned seq);
    engine_frame[0] = {kind, 24'd0};
    engine_frame[1] = {24'd0, epoch};
    for (int w = 2; w < 8; w++) engine_frame[w] = '0;
    engine_frame[4] = seq[63:32];
    engine_frame[5] = seq[31:0];
    engine_frame[7] = frame_crc(engine_frame);
  endfunction

  function automatic logic [31:0] engine_word();
    if (engine_frame_pos < 8) begin
      engine_frame_pos++;
      return engine_frame[engine_frame_pos - 1];
    end
    if (engine_training > 0 || (engine_marker_pending && marker_hold)) begin
      if (engine_training > 0) engine_training--;
      return TRAIN_WORD;
    end
    if (engine_marker_pending) begin
      engine_marker_pending          = 1'b0;
      epoch_start_seq[engine_epoch]  = engine_next;
      build_simple(FRAME_MARKER, engine_epoch, engine_next + 64'(marker_offset));
      marker_offset                  = 0;
      marker_sent_time[engine_epoch] = $realtime;
      markers_sent++;
      if (corrupt_marker) begin
        engine_frame[1] = engine_frame[1] ^ 32'h0000_0100;
        corrupt_marker  = 1'b0;
      end
    end else if (stray_marker && engine_acted && engine_limit_valid) begin
      stray_marker = 1'b0;
      build_simple(FRAME_MARKER, engine_epoch, engine_next);
    end else if (engine_acted && engine_limit_valid &&
                 (ignore_credit || engine_next <= engine_limit) &&
                 engine_next <= engine_stop) begin
      if (engine_next == skip_seq) begin
        engine_next++;
        skip_seq = '0;
      end
      build_record(engine_next);
      engine_next++;
    end else begin
      build_simple(FRAME_IDLE, 8'd0, 64'd0);
      if (corrupt_idle) begin
        engine_frame[3] = engine_frame[3] ^ 32'h0001_0000;
        corrupt_idle    = 1'b0;
      end
    end
    engine_frame_pos = 1;
    return engine_frame[0];
  endfunction

  function automatic void engine_start_epoch(input logic [7:0] epoch);
    engine_acted          = 1'b1;
    engine_epoch          = epoch;
    engine_training       = engine_first ? 256 : 128;
    engine_first          = 1'b0;
    engine_marker_pending = 1'b1;
    engine_limit_valid    = 1'b0;
  endfunction

  // ==========================================================================
  // Lanes, bit by bit, data centred on both clock edges
  // ==========================================================================
  int          lane_delay [4];
  logic [15:0] lane_history [4];
  logic [31:0] lane_word;
  logic [15:0] lane_half;
  int          bit_in_half;
  bit          high_half;
  bit          clock_stopped;
  bit          drift_hold;
  int          quarter;
  longint      bit_count;

  initial begin
    quarter     = 833;
    bit_in_half = 0;
    high_half   = 1'b1;
    for (int l = 0; l < 4; l++) lane_history[l] = '0;
    forever begin
      if (clock_stopped) begin
        #1000;
      end else begin
        if (bit_in_half == 0) begin
          if (high_half) begin
            lane_word = engine_word();
            lane_half = lane_word[31:16];
          end else begin
            lane_half = lane_word[15:0];
          end
          high_half = !high_half;
        end
        for (int l = 0; l < 4; l++) begin
          lane_history[l] = {lane_history[l][14:0], lane_half[4*l + 3 - bit_in_half]};
          pin_data[l]     = lane_history[l][lane_delay[l]];
        end
        bit_in_half = (bit_in_half + 1) % 4;
        #(quarter);
        pin_clk = ~pin_clk;
        #(quarter);
        bit_count++;

        // drift of the forwarded clock, 298.6 to 301.6 MHz
        if (bit_count % 2048 == 0 && !drift_hold) begin
          quarter = quarter + int'($urandom_range(2)) - 1;
          if (quarter < 829) quarter = 829;
          if (quarter > 837) quarter = 837;
        end
      end
    end
  end

  // ==========================================================================
  // Back-channel receiver, eight samples a bit
  // ==========================================================================
  logic         back_last;
  int           back_phase;
  logic [31:0]  sync_window;
  logic [127:0] message;
  int           message_bits;
  bit           in_message;
  int           messages;
  int           bad_messages;
  logic [7:0]   last_kind;
  logic [7:0]   last_epoch;
  realtime      disturbed;
  int           credit_errors;

  task automatic handle_message(input logic [127:0] m);
    logic [7:0]      kind;
    logic [7:0]      epoch;
    longint unsigned ack;
    logic [15:0]     credit;
    logic [31:0]     crc;
    kind   = m[127:120];
    epoch  = m[119:112];
    ack    = m[111:48];
    credit = m[47:32];
    crc    = '1;
    for (int b = 15; b >= 4; b--) crc = crc32c_byte(crc, m[8*b +: 8]);
    // a message cut by a reset or a stopped clock is expected to fail
    if (~crc != m[31:0]) begin
      if ($realtime - disturbed > 10.0e6) bad_messages++;
      return;
    end
    messages++;
    last_kind  = kind;
    last_epoch = epoch;
    if (credit != 16'(WINDOW)) begin
      credit_errors++;
      if (credit_errors <= 5)
        $display("  credit %0d in a message of kind %0d at %0t ps", credit, kind, $time);
    end
    case (kind)
      BACK_RESUME: begin
        if (!engine_acted || epoch != engine_epoch) begin
          engine_start_epoch(epoch);
          engine_next = ack + 64'd1;
        end
        if (epoch == engine_epoch) begin
          engine_limit       = ack + 64'(credit);
          engine_limit_valid = 1'b1;
        end
      end
      BACK_REJOIN: begin
        if (!engine_acted || epoch != engine_epoch) begin
          engine_start_epoch(epoch);
          engine_rejoin_seq = engine_next;
        end
        if (epoch == engine_epoch) begin
          engine_limit       = engine_rejoin_seq - 64'd1 + 64'(credit);
          engine_limit_valid = 1'b1;
        end
      end
      BACK_CREDIT:
        if (engine_acted && epoch == engine_epoch) begin
          engine_limit       = ack + 64'(credit);
          engine_limit_valid = 1'b1;
        end
      default: bad_messages++;
    endcase
  endtask

  always @(negedge pin_clk) begin
    if (pin_back !== back_last) back_phase = 0;
    else                        back_phase = (back_phase + 1) % 8;
    back_last = pin_back;
    if (back_phase == 4) begin
      if (!in_message) begin
        sync_window = {sync_window[30:0], pin_back};
        if (sync_window == {BACK_PREAMBLE, BACK_SYNC}) begin
          in_message   = 1'b1;
          message_bits = 0;
        end
      end else begin
        message = {message[126:0], pin_back};
        message_bits++;
        if (message_bits == 128) begin
          in_message  = 1'b0;
          sync_window = '0;
          handle_message(message);
        end
      end
    end
  end
