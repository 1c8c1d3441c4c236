// ============================================================================
// link_core.sv : record FIFO read, epochs, replay and credits
// ============================================================================

module link_core
  import mdp_pkg::*;
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,            // channel or core reset
  input  logic         epoch_rst,      // core reset
  input  logic         link_clock_ok,

  // word domain
  input  logic [7:0]   write_count_gray,
  output logic [7:0]   read_count_gray,
  input  logic         bundle_request,
  output logic         bundle_ack,
  output link_bundle_t bundle,
  input  logic         bundle_held,
  input  logic         word_trained,

  // record FIFO read port
  output logic [9:0]   fifo_address,
  input  logic [35:0]  fifo_data,

  // validator
  output logic         rec_valid,
  input  logic         rec_ready,
  output record_t      rec,

  output link_status_t status
);

  typedef enum logic [1:0] {CLOSED, REQUEST, OPEN} state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic [7:0] write_count_seen;
  logic       request_seen;
  logic       held_seen;
  logic       trained_seen;

  link_sync #(.WIDTH(8)) write_count_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_count_gray),
    .q   (write_count_seen)
  );

  link_sync #(.WIDTH(3)) flag_sync (
    .clk (clk),
    .rst (rst),
    .d   ({bundle_request, bundle_held, word_trained}),
    .q   ({request_seen, held_seen, trained_seen})
  );

  // ==========================================================================
  // Slot reader
  // ==========================================================================
  // A slot takes eight read cycles even though words 6 and 7 are not used.
  // The next slot starts only as the one before it is evaluated, and an
  // evaluation waits for the output register and for seven cycles after the
  // last record was taken, so records are taken at least eight cycles apart.
  logic [7:0] written;
  logic [7:0] read_count;
  logic [2:0] read_beat;
  logic       start;
  logic       issue;
  logic       reading;
  logic [2:0] reading_beat;
  logic       landing;
  logic [2:0] landing_beat;
  logic       slot_ready;
  logic [2:0] spacing;
  logic       evaluate;
  logic       waiting;
  logic       drained;

  assign waiting  = written != read_count;
  assign evaluate = slot_ready && !rec_valid && spacing == 3'd7;
  assign start    = read_beat == 3'd0 && waiting && (!slot_ready || evaluate);
  assign issue    = read_beat != 3'd0 || start;
  assign drained  = !waiting && read_beat == 3'd0 && !reading && !landing && !slot_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written         <= '0;
      read_count      <= '0;
      read_count_gray <= '0;
      read_beat       <= '0;
      reading         <= 1'b0;
      reading_beat    <= '0;
      landing         <= 1'b0;
      landing_beat    <= '0;
      slot_ready      <= 1'b0;
      spacing         <= 3'd7;
    end else begin
      written   <= gray2bin8(write_count_seen);

      if (issue) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == 3'd7) begin
          read_count      <= read_count + 8'd1;
          read_count_gray <= bin2gray8(read_count + 8'd1);
        end
      end

      reading      <= issue;
      reading_beat <= read_beat;
      landing      <= reading;
      landing_beat <= reading_beat;

      if (landing && landing_beat == 3'd5) slot_ready <= 1'b1;
      else if (evaluate)                   slot_ready <= 1'b0;

      if (rec_valid && rec_ready) spacing <= 3'd1;
      else if (spacing != 3'd7)   spacing <= spacing + 3'd1;
    end

  assign fifo_address = {read_count[6:0], read_beat};

  // ==========================================================================
  // Slot fields
  // ==========================================================================
  logic [3:0]  slot_kind;
  logic [1:0]  field_action;
  logic        field_side;
  logic        field_eom;
  logic [3:0]  field_level;
  logic [7:0]  field_instrument;
  logic [31:0] field_price;
  logic [31:0] field_size;
  logic [31:0] field_iseq;
  logic [63:0] field_cseq;
  logic        high_match;
  logic        low_match;
  logic [63:0] expected;

  always_ff @(posedge clk)
    if (landing)
      case (landing_beat)
        3'd0: begin
          slot_kind        <= fifo_data[35:32];
          field_action     <= fifo_data[21:20];
          field_side       <= fifo_data[19];
          field_eom        <= fifo_data[16];
          field_level      <= fifo_data[11:8];
          field_instrument <= fifo_data[7:0];
        end
        3'd1: field_price <= fifo_data[31:0];
        3'd2: field_size  <= fifo_data[31:0];
        3'd3: field_iseq  <= fifo_data[31:0];
        3'd4: begin
          field_cseq[63:32] <= fifo_data[31:0];
          high_match        <= fifo_data[31:0] == expected[63:32];
        end
        3'd5: begin
          field_cseq[31:0]  <= fifo_data[31:0];
          low_match         <= fifo_data[31:0] == expected[31:0];
        end
        default: ;
      endcase

  // ==========================================================================
  // Epoch state
  // ==========================================================================
  state_t      state;
  logic        known;
  logic [63:0] last;
  logic [7:0]  epoch;
  logic        sent;
  logic [12:0] timer;
  logic        clock_ok_last;
  logic        held_last;
  logic        sequence_match;
  logic        is_record;
  logic        is_marker;
  logic        is_fault;
  logic        epoch_matches;
  logic        accept;
  logic        open_now;
  logic        slot_close;
  logic        clock_lost;
  logic        word_reset;
  logic        timeout;
  logic        event_close;
  logic        close_now;
  logic        next_epoch;
  logic        running;

  assign sequence_match = high_match && low_match;
  assign is_record      = evaluate && slot_kind == SLOT_RECORD;
  assign is_marker      = evaluate && slot_kind == SLOT_MARKER;
  assign is_fault       = evaluate && slot_kind != SLOT_RECORD && slot_kind != SLOT_MARKER;
  assign epoch_matches  = field_price[7:0] == epoch;

  assign accept     = is_record && state == OPEN && sequence_match;
  assign open_now   = is_marker && state == REQUEST && epoch_matches && (!known || sequence_match);
  assign slot_close = (state == OPEN && (is_fault || is_marker || (is_record && !sequence_match))) ||
                      (is_marker && state == REQUEST && epoch_matches && known && !sequence_match);

  // A lost clock or a reset of the word domain needs a new epoch only once
  // the engine may have acted on the current one.
  assign clock_lost  = clock_ok_last && !link_clock_ok;
  assign word_reset  = held_last && !held_seen;
  assign timeout     = state == REQUEST && sent && timer == 13'(MARKER_TIMEOUT - 1);
  assign event_close = (clock_lost || word_reset) && (state == OPEN || (state == REQUEST && sent));
  assign close_now   = slot_close || event_close || timeout;
  assign next_epoch  = state == CLOSED && drained && !close_now && running;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= CLOSED;
      running       <= 1'b0;
      known         <= 1'b0;
      last          <= '0;
      expected      <= '0;
      timer         <= '0;
      clock_ok_last <= 1'b0;
      held_last     <= 1'b0;
    end else begin
      running       <= 1'b1;
      clock_ok_last <= link_clock_ok;
      held_last     <= held_seen;

      if (accept) begin
        last     <= expected;
        expected <= expected + 64'd1;
      end

      if (open_now && !known) begin
        known    <= 1'b1;
        last     <= field_cseq - 64'd1;
        expected <= field_cseq;
      end

      if (state == REQUEST && sent) timer <= timer + 13'd1;
      else                          timer <= '0;

      if (close_now)       state <= CLOSED;
      else if (next_epoch) state <= REQUEST;
      else if (open_now)   state <= OPEN;
    end

  // The epoch survives a channel reset, so the rejoin that follows always
  // carries an epoch the engine has not acted on. It must not count while
  // the rest of the state is held in reset, hence the running flag.
  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst)       epoch <= '0;
    else if (next_epoch) epoch <= epoch + 8'd1;

  // ==========================================================================
  // Record output
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst)                     rec_valid <= 1'b0;
    else if (accept)             rec_valid <= 1'b1;
    else if (rec_ready)          rec_valid <= 1'b0;

  always_ff @(posedge clk)
    if (accept) begin
      rec.action     <= field_action;
      rec.side       <= field_side;
      rec.eom        <= field_eom;
      rec.level      <= field_level;
      rec.instrument <= field_instrument;
      rec.price      <= field_price;
      rec.size       <= field_size;
      rec.iseq       <= field_iseq;
      rec.cseq       <= field_cseq;
    end

  // ==========================================================================
  // Bundle for the back channel
  // ==========================================================================
  // The bundle only changes while the acknowledge is low, and the word side
  // only samples it while the acknowledge is high.
  // The credit is the same in every message and leaves no spare slot. It is
  // safe only because a record's read count moves before its acceptance moves
  // the acknowledged sequence, and reaches the write side long before the
  // engine can answer the bundle.
  logic bundle_starts;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bundle_ack    <= 1'b0;
      bundle        <= '0;
      bundle_starts <= 1'b0;
      sent          <= 1'b0;
    end else begin
      if (request_seen && !bundle_ack && state != CLOSED) begin
        bundle_ack          <= 1'b1;
        bundle.id           <= bundle.id + 8'd1;
        bundle.kind         <= state == OPEN ? BACK_CREDIT : known ? BACK_RESUME : BACK_REJOIN;
        bundle.epoch        <= epoch;
        bundle.acknowledged <= known ? last : 64'd0;
        bundle.credit       <= CREDIT;
        bundle_starts       <= state == REQUEST;
      end else if (!request_seen && bundle_ack) begin
        bundle_ack <= 1'b0;
      end

      if (next_epoch || close_now)
        sent <= 1'b0;
      else if (!request_seen && bundle_ack && bundle_starts && bundle.epoch == epoch)
        sent <= 1'b1;
    end

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  logic [31:0] records;
  logic [15:0] crc_faults;
  logic [15:0] framing_faults;
  logic [15:0] clock_losses;
  logic [15:0] sequence_faults;
  logic [15:0] epochs;
  logic [15:0] marker_timeouts;

  // The counters step one cycle after their events, from registered
  // pulses, so that the sequence compare does not reach the adders. They are
  // kept through a channel reset and cleared by a core reset.
  logic [6:0] counted;

  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst) begin
      counted         <= '0;
      records         <= '0;
      crc_faults      <= '0;
      framing_faults  <= '0;
      clock_losses    <= '0;
      sequence_faults <= '0;
      epochs          <= '0;
      marker_timeouts <= '0;
    end else begin
      counted <= {accept,
                  state == OPEN && is_fault && field_price[7:0] == FAULT_CRC,
                  state == OPEN && is_fault && field_price[7:0] != FAULT_CRC,
                  slot_close && !(state == OPEN && is_fault),
                  clock_lost, next_epoch, timeout};

      if (counted[6]) records         <= records + 32'd1;
      if (counted[5]) crc_faults      <= crc_faults + 16'd1;
      if (counted[4]) framing_faults  <= framing_faults + 16'd1;
      if (counted[3]) sequence_faults <= sequence_faults + 16'd1;
      if (counted[2]) clock_losses    <= clock_losses + 16'd1;
      if (counted[1]) epochs          <= epochs + 16'd1;
      if (counted[0]) marker_timeouts <= marker_timeouts + 16'd1;
    end

  always_comb begin
    status                 = '0;
    status.open            = state == OPEN;
    status.trained         = trained_seen;
    status.rejoin          = !known;
    status.epoch           = epoch;
    status.last_cseq       = last;
    status.records         = records;
    status.crc_faults      = crc_faults;
    status.framing_faults  = framing_faults;
    status.clock_losses    = clock_losses;
    status.sequence_faults = sequence_faults;
    status.epochs          = epochs;
    status.marker_timeouts = marker_timeouts;
  end

endmodule
