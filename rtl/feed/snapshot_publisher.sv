// ============================================================================
// snapshot_publisher.sv : book walk to Snapshot entries
// ============================================================================

module snapshot_publisher
  import mdp_pkg::*;
  import fast_pkg::*;
  import fast_templates_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [2:0]  chan_rst,

  output logic        snap_req_valid [3],
  input  logic        snap_req_taken [3],
  output logic [7:0]  snap_instrument,
  input  logic        snap_done [3],
  input  logic [31:0] snap_iseq [3],
  input  logic [63:0] snap_cseq [3],
  input  logic [3:0]  snap_status [3],
  output logic [4:0]  snap_read_index,
  input  level_t      snap_level [3],

  output logic        ent_valid,
  input  logic        ent_ready,
  output logic [63:0] ent_data,
  output logic [3:0]  ent_bytes,
  output logic        ent_last,
  output logic        ent_close,
  output logic [6:0]  ent_tid,

  // snapshot pair discard: mark sent again, walk idle for the hold
  input  logic        mark_again = 1'b0,
  output logic        walk_idle
);

  if (SNAPSHOT_TID != TID_SNAPSHOT || INSTRUMENT_STATUS_TID != TID_STATUS) begin : template_check
    $error("snapshot_publisher: template IDs differ from mdp_pkg");
  end

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    WAIT,
    SCAN,
    HEAD,
    LEVEL_ADDRESS,
    LEVEL_WAIT,
    LEVEL_READ,
    LEVEL_EMIT,
    ASK_LENGTH,
    FINISH,
    NEXT,
    MARK
  } state_t;

  // ==========================================================================
  // Walk position and level read
  // ==========================================================================
  state_t              state;
  logic [1:0]          channel;
  logic [3:0]          step;
  logic [5:0]          scan_count;
  logic                scan_valid;
  logic                scan_ask;
  logic                scan_valid_q;
  logic                scan_ask_q;
  logic [4:0]          remaining;
  logic [31:0]         base;
  field_source_t       source;

  logic [4:0]          read_index;
  level_t              level;
  logic                channel_reset;
  logic                done;
  logic                request_ready;

  // Each validator keeps its own capture register and answers a read index
  // with the level one cycle later. Only the channel in hand is looked at,
  // and its level is registered here, because the three validators are far
  // apart, so a level is seen two cycles after its index.
  level_t              level_q;
  logic                occupied_q;

  assign snap_read_index = read_index;

  // Each request passes through a stage beside its validator, which
  // returns a registered take pulse. The pulse crosses the die and is
  // registered again here before the walk sees it, so the request stays
  // valid for three cycles after its take. The stage offers a request only
  // once, whatever the walk holds.
  logic [2:0] request_taken;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_taken <= '0;
    else
      for (int c = 0; c < 3; c++)
        request_taken[c] <= snap_req_taken[c];

  always_comb begin
    level         = snap_level[0];
    channel_reset = chan_rst[0];
    done          = snap_done[0];
    request_ready = request_taken[0];
    for (int c = 1; c < 3; c++)
      if (channel == 2'(c)) begin
        level         = snap_level[c];
        channel_reset = chan_rst[c];
        done          = snap_done[c];
        request_ready = request_taken[c];
      end
  end

  always_ff @(posedge clk) begin
    level_q      <= level;
    occupied_q   <= level.size != 32'd0;
    scan_valid_q <= scan_valid;
    scan_ask_q   <= scan_ask;
  end

  // ==========================================================================
  // Restart mark
  // ==========================================================================
  // The first datagram on the pair after a core reset carries one
  // all-quarantined status entry, by which members know the restart at any
  // packet sequence number.
  logic          mark_pending;
  field_source_t mark_source;

  always_comb begin
    mark_source        = '0;
    mark_source.pmap   = PMAP_PLAIN;
    mark_source.tid    = INSTRUMENT_STATUS_TID;
    mark_source.status = STATUS_ALL_QUARANTINED;
    mark_source.reason = REASON_CHANNEL;
  end

  // ==========================================================================
  // Token register into the gearbox
  // ==========================================================================
  logic       token_valid;
  logic       token_ready;
  chunk_t     token_chunk;
  logic       token_finish;
  logic [6:0] token_tid;
  logic       token_free;
  chunk_t     next_chunk;
  logic [3:0] last_step;
  logic       ask_side;

  assign token_free = !token_valid || token_ready;

  always_comb begin
    next_chunk = snapshot_head_chunk(step, source);
    last_step  = 4'(SNAPSHOT_HEAD_CHUNKS - 1);
    case (state)
      LEVEL_EMIT: begin
        next_chunk = ask_side ? snapshot_ask_levels_chunk(step, source)
                              : snapshot_bid_levels_chunk(step, source);
        last_step  = ask_side ? 4'(SNAPSHOT_ASK_LEVELS_CHUNKS - 1)
                              : 4'(SNAPSHOT_BID_LEVELS_CHUNKS - 1);
      end
      ASK_LENGTH: begin
        next_chunk = snapshot_ask_levels_length_chunk(step, source);
        last_step  = 4'(SNAPSHOT_ASK_LEVELS_LENGTH_CHUNKS - 1);
      end
      MARK: begin
        next_chunk = instrument_status_head_chunk(step, mark_source);
        last_step  = 4'(INSTRUMENT_STATUS_HEAD_CHUNKS - 1);
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Chunk table
  // ==========================================================================
  // The FAST coding of a field is about a dozen LUT levels deep, so every
  // chunk of the state in hand is coded in parallel into a register and the
  // walk sends from that register. A state therefore sends from its second
  // cycle on, when its fields have been in place for a cycle. The fields
  // change only on entry to a sending state.
  localparam int TABLE_CHUNKS = 4;

  chunk_t chunk_table   [TABLE_CHUNKS];
  chunk_t chunk_table_q [TABLE_CHUNKS];
  state_t table_state;
  logic   table_ready;

  always_comb
    for (int k = 0; k < TABLE_CHUNKS; k++) begin
      chunk_table[k] = snapshot_head_chunk(4'(k), source);
      case (state)
        LEVEL_EMIT: chunk_table[k] = ask_side ? snapshot_ask_levels_chunk(4'(k), source)
                                              : snapshot_bid_levels_chunk(4'(k), source);
        ASK_LENGTH: chunk_table[k] = snapshot_ask_levels_length_chunk(4'(k), source);
        MARK:       chunk_table[k] = instrument_status_head_chunk(4'(k), mark_source);
        default: ;
      endcase
    end

  always_ff @(posedge clk)
    chunk_table_q <= chunk_table;

  always_ff @(posedge clk or posedge rst)
    if (rst) table_state <= IDLE;
    else     table_state <= state;

  assign table_ready = table_state == state;

  // ==========================================================================
  // Walk
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      channel         <= 2'd0;
      snap_instrument <= 8'd0;
      read_index      <= 5'd0;
      for (int c = 0; c < 3; c++)
        snap_req_valid[c] <= 1'b0;
      step            <= 4'd0;
      scan_count      <= 6'd0;
      scan_valid      <= 1'b0;
      scan_ask        <= 1'b0;
      remaining       <= 5'd0;
      ask_side        <= 1'b0;
      base            <= 32'd0;
      token_valid     <= 1'b0;
      token_chunk     <= '0;
      token_finish    <= 1'b0;
      token_tid       <= SNAPSHOT_TID;
      mark_pending    <= 1'b1;
    end else begin
      if (token_valid && token_ready)
        token_valid <= 1'b0;

      case (state)
        IDLE:
          if (enable) begin
            if (mark_pending) begin
              step  <= 4'd0;
              state <= MARK;
            end else if (channel_reset)
              state <= NEXT;
            else begin
              snap_req_valid[channel] <= 1'b1;
              state                   <= REQUEST;
            end
          end

        // a channel reset drops the request, the validator will not answer it
        REQUEST:
          if (channel_reset) begin
            snap_req_valid[channel] <= 1'b0;
            state                   <= NEXT;
          end else if (request_ready) begin
            snap_req_valid[channel] <= 1'b0;
            state                   <= WAIT;
          end

        WAIT:
          if (channel_reset)
            state <= NEXT;
          else if (done) begin
            scan_count <= 6'd0;
            scan_valid <= 1'b0;
            read_index <= 5'd0;
            state      <= SCAN;
          end

        // count occupied levels of each side, one read a cycle
        SCAN: begin
          scan_count <= scan_count + 6'd1;
          scan_valid <= scan_count < 6'd32;
          scan_ask   <= read_index[4];
          read_index <= read_index + 5'd1;
          if (scan_count == 6'd33) begin
            step  <= 4'd0;
            base  <= 32'd0;
            state <= HEAD;
          end
        end

        HEAD:
          if (token_free && table_ready) begin
            token_valid  <= 1'b1;
            token_chunk  <= chunk_table_q[step[1:0]];
            token_finish <= 1'b0;
            token_tid    <= SNAPSHOT_TID;
            step         <= step + 4'd1;
            if (step == last_step) begin
              read_index <= 5'd0;
              ask_side   <= 1'b0;
              remaining  <= source.bid_count;
              state      <= LEVEL_ADDRESS;
            end
          end

        // A side ends when its occupied levels are sent or its sixteenth
        // level is read, so a count that disagrees with the row cannot hang
        // the walk.
        LEVEL_ADDRESS:
          if (remaining == 5'd0) begin
            if (!ask_side) begin
              step       <= 4'd0;
              read_index <= 5'd16;
              ask_side   <= 1'b1;
              remaining  <= source.ask_count;
              state      <= ASK_LENGTH;
            end else
              state <= FINISH;
          end else
            state <= LEVEL_WAIT;

        LEVEL_WAIT:
          state <= LEVEL_READ;

        LEVEL_READ:
          if (occupied_q) begin
            base         <= level_q.price;
            remaining    <= remaining - 5'd1;
            step         <= 4'd0;
            state        <= LEVEL_EMIT;
          end else begin
            read_index <= read_index + 5'd1;
            if (read_index[3:0] == 4'hF)
              remaining <= 5'd0;
            state      <= LEVEL_ADDRESS;
          end

        LEVEL_EMIT:
          if (token_free && table_ready) begin
            token_valid  <= 1'b1;
            token_chunk  <= chunk_table_q[step[1:0]];
            token_finish <= 1'b0;
            step         <= step + 4'd1;
            if (step == last_step) begin
              read_index <= read_index + 5'd1;
              if (read_index[3:0] == 4'hF)
                remaining <= 5'd0;
              state      <= LEVEL_ADDRESS;
            end
          end

        ASK_LENGTH:
          if (token_free && table_ready) begin
            token_valid  <= 1'b1;
            token_chunk  <= chunk_table_q[step[1:0]];
            token_finish <= 1'b0;
            step         <= step + 4'd1;
            if (step == last_step)
              state <= LEVEL_ADDRESS;
          end

        FINISH:
          if (token_free) begin
            token_valid  <= 1'b1;
            token_chunk  <= '0;
            token_finish <= 1'b1;
            state        <= NEXT;
          end

        MARK:
          if (token_free && table_ready) begin
            token_valid  <= 1'b1;
            token_chunk  <= chunk_table_q[step[1:0]];
            token_finish <= step == last_step;
            token_tid    <= INSTRUMENT_STATUS_TID;
            step         <= step + 4'd1;
            if (step == last_step) begin
              mark_pending <= 1'b0;
              state        <= IDLE;
            end
          end

        NEXT: begin
          snap_instrument <= snap_instrument + 8'd1;
          if (snap_instrument == 8'd255)
            channel <= channel == 2'd2 ? 2'd0 : channel + 2'd1;
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // a discard that may have taken the mark, or copies still owed, sends
      // the mark again
      if (mark_again)
        mark_pending <= 1'b1;
    end

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == WAIT && done) begin
      source            <= '0;
      source.pmap       <= PMAP_PLAIN;
      source.tid        <= SNAPSHOT_TID;
      source.channel    <= channel;
      source.instrument <= snap_instrument;
      source.iseq       <= snap_iseq[channel];
      source.cseq       <= snap_cseq[channel];
      source.status     <= snap_status[channel];
    end

    if (state == SCAN && scan_valid_q && occupied_q) begin
      if (scan_ask_q)
        source.ask_count <= source.ask_count + 5'd1;
      else
        source.bid_count <= source.bid_count + 5'd1;
    end

    if (state == LEVEL_READ) begin
      source.price <= {1'b0, level_q.price} - {1'b0, base};
      source.size  <= level_q.size;
    end
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  logic        gear_valid;
  logic        gear_ready;
  logic [63:0] gear_data;
  logic [3:0]  gear_bytes;
  logic        gear_last;
  logic        gear_close;
  logic [6:0]  gear_tid;

  entry_gearbox gearbox (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (token_valid),
    .in_ready  (token_ready),
    .in_chunk  (token_chunk),
    .in_finish (token_finish),
    .in_close  (1'b1),
    .in_tid    (token_tid),
    .ent_valid (gear_valid),
    .ent_ready (gear_ready),
    .ent_data  (gear_data),
    .ent_bytes (gear_bytes),
    .ent_last  (gear_last),
    .ent_close (gear_close),
    .ent_tid   (gear_tid));

  // ==========================================================================
  // Register slice into the packer
  // ==========================================================================
  // The snapshot packer sits with the pair 3 buffer, far from the walk. Its
  // ready ends at this two-beat slice, and the gearbox sees a registered
  // ready, so the long route never reaches the token logic.
  localparam int BEAT_BITS = 64 + 4 + 1 + 1 + 7;

  logic [BEAT_BITS-1:0] gear_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 spare_valid;
  logic                 slice_free;
  logic                 slice_take;

  assign gear_beat  = {gear_data, gear_bytes, gear_last, gear_close, gear_tid};
  assign slice_free = !ent_valid || ent_ready;
  assign slice_take = gear_valid && gear_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ent_valid   <= 1'b0;
      spare_valid <= 1'b0;
      gear_ready  <= 1'b0;
      out_beat    <= '0;
      spare_beat  <= '0;
    end else begin
      if (slice_free) begin
        ent_valid   <= spare_valid || slice_take;
        out_beat    <= spare_valid ? spare_beat : gear_beat;
        spare_valid <= 1'b0;
      end else if (slice_take) begin
        spare_beat  <= gear_beat;
        spare_valid <= 1'b1;
      end
      gear_ready <= slice_free || (!spare_valid && !slice_take);
    end

  assign {ent_data, ent_bytes, ent_last, ent_close, ent_tid} = out_beat;

  // ==========================================================================
  // Entries in flight
  // ==========================================================================
  // Counts the entries whose last token has been made and whose last beat
  // has not yet left the slice. The walk is idle once it is in IDLE with
  // none in flight, so a discard can hold it there and take every beat of
  // its entry in hand, and the next entry starts on an entry boundary.
  logic [2:0] entries_open;
  logic       entry_made;
  logic       entry_gone;

  assign entry_made = token_free && ((state == FINISH) ||
                      (state == MARK && table_ready && step == last_step));
  assign entry_gone = ent_valid && ent_ready && ent_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) entries_open <= 3'd0;
    else     entries_open <= entries_open + {2'd0, entry_made} - {2'd0, entry_gone};

  assign walk_idle = (state == IDLE) && (entries_open == 3'd0);

`ifndef SYNTHESIS
  // ==========================================================================
  // Chunk table check
  // ==========================================================================
  // Every chunk sent equals the coding of the state and step in hand.
  always_ff @(posedge clk or posedge rst)
    if (!rst && token_free && table_ready &&
        (state == HEAD || state == LEVEL_EMIT || state == ASK_LENGTH || state == MARK))
      assert (step <= 4'(TABLE_CHUNKS - 1) && chunk_table_q[step[1:0]] == next_chunk)
        else $error("snapshot_publisher: chunk table differs from the coding of step %0d", step);

  // ==========================================================================
  // Request check
  // ==========================================================================
  // A take pulse answers only a request that is still held.
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      for (int c = 0; c < 3; c++)
        assert (!(request_taken[c] && !snap_req_valid[c]))
          else $error("snapshot_publisher: take of channel %0d without a request", c);

  // ==========================================================================
  // Entry count check
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      assert (entries_open <= 3'd5 && !(entries_open == 3'd0 && entry_gone && !entry_made))
        else $error("snapshot_publisher: %0d entries in flight", entries_open);

  // ==========================================================================
  // Slice checks
  // ==========================================================================
  logic                 held_q;
  logic [BEAT_BITS-1:0] held_beat;
  int                   in_flight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_q    <= 1'b0;
      held_beat <= '0;
      in_flight <= 0;
    end else begin
      held_q    <= ent_valid && !ent_ready;
      held_beat <= out_beat;
      in_flight <= in_flight + (slice_take ? 1 : 0) - ((ent_valid && ent_ready) ? 1 : 0);

      if (held_q)
        assert (ent_valid && out_beat == held_beat)
          else $error("snapshot_publisher: entry beat changed before the packer took it");
      assert (in_flight == (ent_valid ? 1 : 0) + (spare_valid ? 1 : 0))
        else $error("snapshot_publisher: slice holds %0d beats, %0d taken and not sent",
                    (ent_valid ? 1 : 0) + (spare_valid ? 1 : 0), in_flight);
    end
`endif

endmodule
