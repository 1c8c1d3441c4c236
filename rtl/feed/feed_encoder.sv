// ============================================================================
// feed_encoder.sv : validator events to FAST entry stream
// ============================================================================

module feed_encoder
  import mdp_pkg::*;
  import fast_pkg::*;
  import fast_templates_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  event_t      ev,

  output logic        ent_valid,
  input  logic        ent_ready,
  output logic [63:0] ent_data,
  output logic [3:0]  ent_bytes,
  output logic        ent_last,
  output logic        ent_close,
  output logic [6:0]  ent_tid
);

  // ==========================================================================
  // Template checks
  // ==========================================================================
  if (BOOK_UPDATE_TID != TID_BOOK_UPDATE || INSTRUMENT_STATUS_TID != TID_STATUS ||
      TRADE_TID != TID_TRADE) begin : template_check
    $error("feed_encoder: template IDs differ from mdp_pkg");
  end

  if (TRADE_HEAD_CHUNKS != BOOK_UPDATE_HEAD_CHUNKS) begin : chunk_check
    $error("feed_encoder: Trade and BookUpdate differ in chunk count");
  end

  localparam int ENTRY_MAX = DGRAM_ENTRIES;

  // ==========================================================================
  // Datagram state
  // ==========================================================================
  logic          open;
  logic [6:0]    entries;
  logic [6:0]    previous_tid;
  logic [31:0]   base;

  // ==========================================================================
  // Job: release of the held tail, then the chunks of one entry
  // ==========================================================================
  logic          running;
  logic          busy;
  logic          job_release;
  logic          job_release_close;
  logic [6:0]    job_release_tid;
  logic          job_entry;
  logic          job_status;
  logic          job_trade;
  logic          job_close;
  logic [3:0]    step;
  field_source_t source;

  logic          accept;
  logic          is_entry;
  logic          is_trade;
  logic [6:0]    tid;
  logic          tid_change;
  logic [31:0]   base_now;
  logic [6:0]    entries_next;
  logic          close_now;

  assign ev_ready     = running && !busy;
  assign accept       = ev_valid && ev_ready;
  assign is_entry     = ev.kind == EVENT_UPDATE || ev.kind == EVENT_STATUS;
  assign is_trade     = ev.kind == EVENT_UPDATE && ev.action == ACT_TRADE;
  assign tid          = ev.kind == EVENT_STATUS ? INSTRUMENT_STATUS_TID :
                        is_trade                ? TRADE_TID : BOOK_UPDATE_TID;
  assign tid_change   = open && tid != previous_tid;
  assign base_now     = open ? base : 32'd0;
  assign entries_next = open ? entries + 7'd1 : 7'd1;
  assign close_now    = ev.eom || entries_next == 7'(ENTRY_MAX);

  // ==========================================================================
  // Token register into the gearbox
  // ==========================================================================
  logic       token_valid;
  logic       token_ready;
  chunk_t     token_chunk;
  logic       token_finish;
  logic       token_close;
  logic [6:0] token_tid;
  logic       token_free;
  logic [3:0] last_step;
  chunk_t     next_chunk;

  assign token_free = !token_valid || token_ready;
  assign last_step  = job_status ? 4'(INSTRUMENT_STATUS_HEAD_CHUNKS - 1)
                                 : 4'(BOOK_UPDATE_HEAD_CHUNKS - 1);

  // Select the whole Trade builder, not its first chunk alone. Its Price,
  // Size and InstrumentSeq chunks equal those of BookUpdate and merge in
  // synthesis, while a select on step 0 alone maps to more LUT4.
  assign next_chunk = job_status ? instrument_status_head_chunk(step, source) :
                      job_trade  ? trade_head_chunk(step, source)
                                 : book_update_head_chunk(step, source);

  // ==========================================================================
  // Event intake and sequencer
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running           <= 1'b0;
      open              <= 1'b0;
      entries           <= 7'd0;
      previous_tid      <= 7'd0;
      base              <= 32'd0;
      busy              <= 1'b0;
      job_release       <= 1'b0;
      job_release_close <= 1'b0;
      job_release_tid   <= 7'd0;
      job_entry         <= 1'b0;
      job_status        <= 1'b0;
      job_trade         <= 1'b0;
      job_close         <= 1'b0;
      step              <= 4'd0;
      token_valid       <= 1'b0;
      token_chunk       <= '0;
      token_finish      <= 1'b0;
      token_close       <= 1'b0;
      token_tid         <= 7'd0;
    end else begin
      running <= 1'b1;

      if (token_valid && token_ready)
        token_valid <= 1'b0;

      // close only: release the held tail with close, or nothing
      if (accept && ev.kind == EVENT_CLOSE && open) begin
        busy              <= 1'b1;
        job_release       <= 1'b1;
        job_release_close <= 1'b1;
        job_release_tid   <= previous_tid;
        job_entry         <= 1'b0;
        open              <= 1'b0;
        entries           <= 7'd0;
      end

      // new entry: release the previous tail without close first
      if (accept && is_entry) begin
        busy              <= 1'b1;
        job_release       <= open;
        job_release_close <= 1'b0;
        job_release_tid   <= previous_tid;
        job_entry         <= 1'b1;
        job_status        <= ev.kind == EVENT_STATUS;
        job_trade         <= is_trade;
        job_close         <= close_now;
        step              <= 4'd0;
        open              <= !close_now;
        entries           <= close_now ? 7'd0 : entries_next;
        previous_tid      <= tid;
        base              <= ev.kind == EVENT_UPDATE ? ev.price : base_now;
      end

      if (busy && token_free) begin
        token_valid <= 1'b1;
        if (job_release) begin
          token_chunk  <= '0;
          token_finish <= 1'b1;
          token_close  <= job_release_close;
          token_tid    <= job_release_tid;
          job_release  <= 1'b0;
          if (!job_entry)
            busy <= 1'b0;
        end else begin
          token_chunk  <= next_chunk;
          token_finish <= step == last_step && job_close;
          token_close  <= job_close;
          token_tid    <= source.tid;
          step         <= step + 4'd1;
          if (step == last_step)
            busy <= 1'b0;
        end
      end
    end

  // ==========================================================================
  // Field sources
  // ==========================================================================
  always_ff @(posedge clk)
    if (accept && is_entry) begin
      source             <= '0;
      source.pmap        <= tid_change ? PMAP_WITH_ID : PMAP_PLAIN;
      source.tid_present <= tid_change;
      source.tid         <= tid;
      source.action      <= ev.action;
      source.side        <= ev.side;
      source.instrument  <= ev.instrument;
      source.level       <= {1'b0, ev.level} + 5'd1;
      source.price       <= {1'b0, ev.price} - {1'b0, base_now};
      source.size        <= ev.size;
      source.iseq        <= ev.iseq;
      source.status      <= ev.status;
      source.reason      <= ev.reason;
    end

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  entry_gearbox gearbox (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (token_valid),
    .in_ready  (token_ready),
    .in_chunk  (token_chunk),
    .in_finish (token_finish),
    .in_close  (token_close),
    .in_tid    (token_tid),
    .ent_valid (ent_valid),
    .ent_ready (ent_ready),
    .ent_data  (ent_data),
    .ent_bytes (ent_bytes),
    .ent_last  (ent_last),
    .ent_close (ent_close),
    .ent_tid   (ent_tid));

endmodule
