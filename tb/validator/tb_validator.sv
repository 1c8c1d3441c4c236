// ============================================================================
// tb_validator.sv : validator unit testbench against a golden book
// ============================================================================

module tb_validator;
  import mdp_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk = 1'b0;
  logic        core_rst = 1'b0;
  logic        chan_rst = 1'b0;

  logic        rec_valid = 1'b0;
  logic        rec_ready;
  record_t     rec = '0;

  logic        ev_valid;
  logic        ev_ready = 1'b1;
  event_t      ev;

  logic        rej_valid;
  reject_t     rej;

  logic        snap_req_valid = 1'b0;
  logic        snap_req_ready;
  logic [7:0]  snap_instrument = 8'd0;
  logic        snap_done;
  logic [31:0] snap_iseq;
  logic [63:0] snap_cseq;
  logic [3:0]  snap_status;
  logic [4:0]  snap_read_index = 5'd0;
  level_t      snap_level;

  logic        hw_stage_we = 1'b0;
  logic [4:0]  hw_stage_index = 5'd0;
  level_t      hw_stage_level = '0;
  logic        hw_req_valid = 1'b0;
  logic        hw_req_ready;
  logic [7:0]  hw_instrument = 8'd0;
  logic [31:0] hw_seq = 32'd0;
  logic        hw_done;
  logic        hw_accepted;
  logic [31:0] hw_highest_dropped;
  logic        hw_dropped_valid;

  logic        sod_req = 1'b0;
  logic        sod_busy;

  logic [31:0] cnt_accepted, cnt_rejected, cnt_dropped, cnt_trades;

  localparam int CHANNEL = 1;

  validator #(.CHANNEL(CHANNEL)) dut (.*);

  always #5ns clk = ~clk;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  typedef level_t side_t [LEVELS];

  typedef struct {
    logic [7:0]  instrument;
    logic [3:0]  status;
    logic [31:0] iseq;
    logic [63:0] cseq;
    level_t      levels [32];
    bit          rows_known;
    bit          iseq_known;
    bit          cseq_known;
  } snapshot_t;

  typedef struct {
    bit          accepted;
    logic [31:0] highest_dropped;
    bit          dropped_valid;
  } reply_t;

  int          errors;
  int          test_errors;
  int          passed;
  int          failed;
  longint      cycle;
  bit          forwarding_off_expected;

  event_t      expect_events  [$];
  reject_t     expect_rejects [$];
  snapshot_t   expect_snaps   [$];
  reply_t      expect_replies [$];

  int          rec_count, host_count, snap_count, done_count, snap_done_count;
  int          events_checked, rejects_checked, snaps_checked;
  int          trace = 0;
  longint      event_wait [$];
  bit          latency_probe;
  longint      latency_max;
  bit          trace_on;
  longint      rec_cycle [$];
  longint      snap_cycle;
  longint      host_done_cycle;
  logic [7:0]  recent_instrument [$];
  event_t      last_update;
  event_t      last_event;
  logic [3:0]  status_reasons [$];
  logic [7:0]  reject_reasons [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("  error at cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Golden book
  // ==========================================================================
  level_t      g_row [INSTRUMENTS][2][LEVELS];
  logic [31:0] g_seq [INSTRUMENTS];
  bit          g_quarantined [INSTRUMENTS];
  logic [3:0]  g_reason [INSTRUMENTS];
  bit          g_resynced [INSTRUMENTS];
  bit          g_dropped_valid [INSTRUMENTS];
  logic [31:0] g_dropped [INSTRUMENTS];
  bit          g_uncertain [INSTRUMENTS];
  logic [63:0] g_last_cseq;
  bit          g_cseq_known;
  int          g_accepted, g_rejected, g_drops, g_trades;

  function automatic int seq_diff(logic [31:0] a, logic [31:0] b);
    return $signed(a - b);
  endfunction

  function automatic bit occupied(level_t level);
    return level.size != 32'd0;
  endfunction

  function automatic void g_quarantine(int instrument, logic [3:0] reason);
    g_quarantined[instrument]   = 1'b1;
    g_reason[instrument]        = reason;
    g_resynced[instrument]      = 1'b0;
    g_dropped_valid[instrument] = 1'b0;
    g_dropped[instrument]       = 32'd0;
  endfunction

  function automatic void g_clear();
    for (int i = 0; i < INSTRUMENTS; i++) begin
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < LEVELS; j++)
          g_row[i][s][j] = '0;
      g_seq[i]             = 32'd0;
      g_quarantined[i]     = 1'b0;
      g_reason[i]          = 4'd0;
      g_resynced[i]        = 1'b0;
      g_dropped_valid[i]   = 1'b0;
      g_dropped[i]         = 32'd0;
      g_uncertain[i]       = 1'b0;
    end
  endfunction

  // Channel or core reset. Operations still in the pipeline may or may not
  // have written, so their instruments are marked uncertain until resynced.
  // Counters are kept through a channel reset, where each operation still in
  // flight may or may not have counted, and cleared by a core reset.
  int count_slack = 0;

  function automatic void g_reset(bit core);
    event_t status;
    for (int i = 0; i < INSTRUMENTS; i++)
      g_quarantine(i, REASON_CHANNEL);
    foreach (recent_instrument[k])
      g_uncertain[recent_instrument[k]] = 1'b1;
    if (recent_instrument.size() != 0)
      g_cseq_known = 1'b0;
    if (core) begin
      g_accepted  = 0;
      g_rejected  = 0;
      g_drops     = 0;
      g_trades    = 0;
      count_slack = 0;
    end else begin
      count_slack += recent_instrument.size();
    end
    expect_events.delete();
    expect_rejects.delete();
    expect_replies.delete();
    expect_snaps.delete();
    status        = '0;
    status.kind   = EVENT_STATUS;
    status.eom    = 1'b1;
    status.status = STATUS_ALL_QUARANTINED;
    status.reason = REASON_CHANNEL;
    expect_events.push_back(status);
  endfunction

  // The last accepted channel sequence is not among what a start of day
  // clears, so a snapshot after it still carries the old value.
  function automatic void g_start_of_day();
    event_t status;
    g_clear();
    status        = '0;
    status.kind   = EVENT_STATUS;
    status.eom    = 1'b1;
    status.status = STATUS_START_OF_DAY;
    expect_events.push_back(status);
  endfunction

  function automatic logic [3:0] g_check(record_t r);
    level_t row [LEVELS];
    level_t other [LEVELS];
    bit     have_above, have_below, have_best, have_other;
    level_t above, below;
    logic [31:0] best, bid_best, ask_best;
    int k;
    row   = g_row[r.instrument][r.side];
    other = g_row[r.instrument][!r.side];
    k     = int'(r.level);

    if (r.iseq != g_seq[r.instrument] + 32'd1)
      return REASON_SEQ_GAP;
    if (r.action != ACT_DELETE && r.size == 32'd0)
      return REASON_ZERO_SIZE;
    if (r.action != ACT_NEW && !occupied(row[k]))
      return REASON_ABSENT;

    // a trade only shrinks or removes its level, so order and crossing hold
    if (r.action == ACT_TRADE) begin
      if (r.price != row[k].price)
        return REASON_TRADE_PRICE;
      if (r.size > row[k].size)
        return REASON_TRADE_SIZE;
      return REASON_NONE;
    end

    if (r.action != ACT_DELETE) begin
      if (r.action == ACT_NEW) begin
        if (k > 0 && !occupied(row[k-1]))
          return REASON_ORDER;
        have_below = occupied(row[k]);
        below      = row[k];
      end else begin
        have_below = k < LEVELS - 1 && occupied(row[k < LEVELS - 1 ? k + 1 : k]);
        below      = row[k < LEVELS - 1 ? k + 1 : k];
      end
      have_above = k > 0 && occupied(row[k > 0 ? k - 1 : 0]);
      above      = row[k > 0 ? k - 1 : 0];
      if (r.side == int'(SIDE_BID)) begin
        if ((have_above && r.price >= above.price) || (have_below && r.price <= below.price))
          return REASON_ORDER;
      end else begin
        if ((have_above && r.price <= above.price) || (have_below && r.price >= below.price))
          return REASON_ORDER;
      end
    end

    if (k == 0) begin
      if (r.action == ACT_DELETE) begin
        have_best = occupied(row[1]);
        best      = row[1].price;
      end else begin
        have_best = 1'b1;
        best      = r.price;
      end
    end else begin
      have_best = occupied(row[0]);
      best      = row[0].price;
    end
    have_other = occupied(other[0]);
    if (have_best && have_other) begin
      bid_best = r.side == int'(SIDE_BID) ? best : other[0].price;
      ask_best = r.side == int'(SIDE_BID) ? other[0].price : best;
      if (bid_best >= ask_best)
        return REASON_CROSSED;
    end
    return REASON_NONE;
  endfunction

  // the outer levels move in and level 16 is left empty
  function automatic void remove_level(ref level_t row [LEVELS], input int k);
    for (int j = k; j < LEVELS - 1; j++)
      row[j] = row[j+1];
    row[LEVELS-1] = '0;
  endfunction

  // 0 accepted, 1 rejected, 2 dropped
  function automatic int g_record(record_t r);
    event_t      e;
    reject_t     entry;
    logic [3:0]  reason;
    int          inst = int'(r.instrument);
    level_t      row [LEVELS];

    if (g_quarantined[inst]) begin
      if (!g_dropped_valid[inst] || seq_diff(r.iseq, g_dropped[inst]) > 0) begin
        g_dropped[inst]       = r.iseq;
        g_dropped_valid[inst] = 1'b1;
      end
      g_drops++;
      if (r.eom) begin
        e      = '0;
        e.kind = EVENT_CLOSE;
        e.eom  = 1'b1;
        expect_events.push_back(e);
      end
      return 2;
    end
    if (g_resynced[inst] && seq_diff(r.iseq, g_seq[inst]) <= 0) begin
      g_drops++;
      if (r.eom) begin
        e      = '0;
        e.kind = EVENT_CLOSE;
        e.eom  = 1'b1;
        expect_events.push_back(e);
      end
      return 2;
    end

    reason = g_check(r);
    if (reason != REASON_NONE) begin
      g_quarantine(inst, reason);
      g_rejected++;
      e            = '0;
      e.kind       = EVENT_STATUS;
      e.eom        = r.eom;
      e.instrument = r.instrument;
      e.iseq       = g_seq[inst];
      e.status     = STATUS_QUARANTINED;
      e.reason     = reason;
      expect_events.push_back(e);
      entry = '{channel: 8'(CHANNEL), reason: {4'd0, reason}, instrument: r.instrument,
                action: r.action, side: r.side, eom: r.eom, level: r.level,
                price: r.price, size: r.size, iseq: r.iseq, cseq_low: r.cseq[31:0]};
      expect_rejects.push_back(entry);
      return 1;
    end

    row = g_row[inst][r.side];
    case (r.action)
      ACT_NEW: begin
        for (int j = LEVELS - 1; j > int'(r.level); j--)
          row[j] = row[j-1];
        row[r.level] = '{price: r.price, size: r.size};
      end
      ACT_CHANGE:
        row[r.level] = '{price: r.price, size: r.size};
      ACT_DELETE:
        remove_level(row, int'(r.level));
      ACT_TRADE: begin
        row[r.level].size -= r.size;
        if (row[r.level].size == 32'd0)
          remove_level(row, int'(r.level));
      end
    endcase
    if (r.action == ACT_TRADE)
      g_trades++;
    g_row[inst][r.side] = row;
    g_seq[inst]         = r.iseq;
    g_resynced[inst]    = 1'b0;
    g_last_cseq         = r.cseq;
    g_cseq_known        = 1'b1;
    g_accepted++;
    e            = '0;
    e.kind       = EVENT_UPDATE;
    e.eom        = r.eom;
    e.action     = r.action;
    e.side       = r.side;
    e.level      = r.level;
    e.instrument = r.instrument;
    e.price      = r.price;
    e.size       = r.size;
    e.iseq       = r.iseq;
    expect_events.push_back(e);
    return 0;
  endfunction

  function automatic void g_resync(int inst, level_t levels [32], logic [31:0] s);
    reply_t reply;
    event_t e;
    int     last;
    reply.accepted        = 1'b0;
    reply.highest_dropped = g_dropped[inst];
    reply.dropped_valid   = g_dropped_valid[inst];
    if (reply.dropped_valid && seq_diff(reply.highest_dropped, s) > 0) begin
      expect_replies.push_back(reply);
      return;
    end
    reply.accepted = 1'b1;
    expect_replies.push_back(reply);
    for (int i = 0; i < 32; i++)
      g_row[inst][i / LEVELS][i % LEVELS] = levels[i];
    g_seq[inst]           = s;
    g_quarantined[inst]   = 1'b0;
    g_reason[inst]        = 4'd0;
    g_resynced[inst]      = 1'b1;
    g_dropped_valid[inst] = 1'b0;
    g_dropped[inst]       = 32'd0;
    g_uncertain[inst]     = 1'b0;

    last = -1;
    for (int i = 0; i < 32; i++)
      if (occupied(levels[i]))
        last = i;
    e            = '0;
    e.kind       = EVENT_STATUS;
    e.instrument = 8'(inst);
    e.iseq       = s;
    e.status     = STATUS_RESYNCED;
    e.eom        = last < 0;
    expect_events.push_back(e);
    for (int i = 0; i < 32; i++)
      if (occupied(levels[i])) begin
        e            = '0;
        e.kind       = EVENT_UPDATE;
        e.action     = ACT_NEW;
        e.side       = i >= LEVELS;
        e.level      = 4'(i % LEVELS);
        e.instrument = 8'(inst);
        e.price      = levels[i].price;
        e.size       = levels[i].size;
        e.iseq       = s;
        e.eom        = i == last;
        expect_events.push_back(e);
      end
  endfunction

  function automatic snapshot_t g_snapshot(int inst);
    snapshot_t snap;
    snap.instrument = 8'(inst);
    snap.status     = g_quarantined[inst] ? STATUS_QUARANTINED : STATUS_GOOD;
    snap.iseq       = g_seq[inst];
    snap.cseq       = g_last_cseq;
    for (int i = 0; i < 32; i++)
      snap.levels[i] = g_row[inst][i / LEVELS][i % LEVELS];
    snap.rows_known = !g_uncertain[inst];
    snap.iseq_known = !g_uncertain[inst];
    snap.cseq_known = g_cseq_known;
    return snap;
  endfunction

  // ==========================================================================
  // Observer: operations enter the golden book in issue order
  // ==========================================================================
  level_t  tb_stage [32];
  event_t  want_event;
  reject_t want_reject;
  reply_t  want_reply;

  always @(posedge clk) begin
    cycle++;
    if (rec_valid && rec_ready) begin
      if (trace_on)
        $fdisplay(trace, "R %0d %0d %0d %0d %0d %0d %0d %0d %0d", rec.action, rec.side, rec.eom,
                  rec.level, rec.instrument, rec.price, rec.size, rec.iseq, rec.cseq);
      void'(g_record(rec));
      rec_count++;
      rec_cycle.push_back(cycle);
      if (rec_valid && rec_ready && event_wait.size() < 1000)
        event_wait.push_back(cycle);
    end
    if (hw_req_valid && hw_req_ready) begin
      if (trace_on) begin
        $fwrite(trace, "H %0d %0d", hw_instrument, hw_seq);
        for (int i = 0; i < 32; i++)
          $fwrite(trace, " %0d %0d", tb_stage[i].price, tb_stage[i].size);
        $fwrite(trace, "\n");
      end
      g_resync(int'(hw_instrument), tb_stage, hw_seq);
      host_count++;
      host_cycle = cycle;
    end
    if ((rec_valid && rec_ready) || (hw_req_valid && hw_req_ready) ||
        (snap_req_valid && snap_req_ready))
      if (dut.mode != 2'd1)
        fail("operation accepted outside normal running");
    if (snap_req_valid && snap_req_ready) begin
      if (trace_on)
        $fdisplay(trace, "S %0d", snap_instrument);
      expect_snaps.push_back(g_snapshot(int'(snap_instrument)));
      snap_count++;
      snap_cycle = cycle;
    end
    if ((rec_valid && rec_ready) || (hw_req_valid && hw_req_ready) ||
        (snap_req_valid && snap_req_ready)) begin
      recent_instrument.push_back(rec_valid && rec_ready ? rec.instrument :
                                  hw_req_valid && hw_req_ready ? hw_instrument : snap_instrument);
      if (recent_instrument.size() > 2)
        void'(recent_instrument.pop_front());
    end

    if (ev_valid && ev_ready) begin
      if (trace_on)
        $fdisplay(trace, "E %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", ev.kind, ev.eom,
                  ev.action, ev.side, ev.level, ev.instrument, ev.price, ev.size, ev.iseq,
                  ev.status, ev.reason);
      if (expect_events.size() == 0)
        fail($sformatf("unexpected event %h", ev));
      else begin
        want_event = expect_events.pop_front();
        events_checked++;
        if (want_event.kind == EVENT_UPDATE && want_event.iseq != 32'd0 && event_wait.size() != 0 &&
            latency_probe) begin
          latency_max = latency_max > cycle - event_wait[0] ? latency_max : cycle - event_wait[0];
          void'(event_wait.pop_front());
        end
        if (ev !== want_event)
          fail($sformatf("event %h, expected %h", ev, want_event));
      end
      last_event = ev;
      if (ev.kind == EVENT_UPDATE)
        last_update = ev;
      if (ev.kind == EVENT_STATUS && ev.status == STATUS_QUARANTINED)
        status_reasons.push_back(ev.reason);
    end

    if (rej_valid) begin
      if (trace_on)
        $fdisplay(trace, "J %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", rej.channel, rej.reason,
                  rej.instrument, rej.action, rej.side, rej.eom, rej.level, rej.price, rej.size,
                  rej.iseq, rej.cseq_low);
      if (expect_rejects.size() == 0)
        fail("unexpected reject-log entry");
      else begin
        want_reject = expect_rejects.pop_front();
        rejects_checked++;
        if (rej !== want_reject)
          fail($sformatf("reject entry %h, expected %h", rej, want_reject));
      end
      reject_reasons.push_back(rej.reason);
    end

    if (hw_done) begin
      done_count++;
      host_done_cycle = cycle;
      if (trace_on)
        $fdisplay(trace, "Y %0d %0d %0d", hw_accepted, hw_dropped_valid, hw_highest_dropped);
      if (expect_replies.size() == 0)
        fail("unexpected host-write reply");
      else begin
        want_reply = expect_replies.pop_front();
        if (hw_accepted !== want_reply.accepted || hw_dropped_valid !== want_reply.dropped_valid ||
            hw_highest_dropped !== want_reply.highest_dropped)
          fail($sformatf("host reply %b %b %h, expected %b %b %h", hw_accepted,
                         hw_dropped_valid, hw_highest_dropped, want_reply.accepted,
                         want_reply.dropped_valid, want_reply.highest_dropped));
      end
    end

    if (snap_done)
      snap_done_count++;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic send(record_t r);
    int mark = rec_count;
    @(negedge clk);
    rec       = r;
    rec_valid = 1'b1;
    while (rec_count == mark)
      @(negedge clk);
    rec_valid = 1'b0;
  endtask

  task automatic host_write(int inst, level_t levels [32], logic [31:0] s, bit only_occupied = 1'b0);
    int mark;
    for (int i = 0; i < 32; i++)
      if (!only_occupied || occupied(levels[i])) begin
        @(negedge clk);
        hw_stage_we    = 1'b1;
        hw_stage_index = 5'(i);
        hw_stage_level = levels[i];
      end
    @(negedge clk);
    hw_stage_we   = 1'b0;
    tb_stage      = levels;
    hw_instrument = 8'(inst);
    hw_seq        = s;
    hw_req_valid  = 1'b1;
    mark        = host_count;
    while (host_count == mark)
      @(negedge clk);
    hw_req_valid = 1'b0;
    mark       = done_count;
    while (done_count == mark)
      @(negedge clk);
  endtask

  task automatic snapshot(int inst);
    int        mark;
    snapshot_t want;
    level_t    got [32];
    @(negedge clk);
    snap_instrument = 8'(inst);
    snap_req_valid  = 1'b1;
    mark          = snap_count;
    while (snap_count == mark)
      @(negedge clk);
    snap_req_valid = 1'b0;
    mark         = snap_done_count;
    while (snap_done_count == mark)
      @(negedge clk);
    want = expect_snaps.pop_front();
    snaps_checked++;
    if (snap_status !== want.status)
      fail($sformatf("snapshot %0d status %0d, expected %0d", inst, snap_status, want.status));
    if (want.iseq_known && snap_iseq !== want.iseq)
      fail($sformatf("snapshot %0d iseq %h, expected %h", inst, snap_iseq, want.iseq));
    if (want.cseq_known && snap_cseq !== want.cseq)
      fail($sformatf("snapshot %0d cseq %h, expected %h", inst, snap_cseq, want.cseq));
    // one level a cycle through the read port, the pace of the publisher
    snap_read_index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      @(negedge clk);
      got[i]          = snap_level;
      snap_read_index = 5'(i + 1);
    end
    if (trace_on) begin
      $fwrite(trace, "T %0d %0d %0d %0d", inst, snap_status, snap_iseq, snap_cseq);
      for (int i = 0; i < 32; i++)
        $fwrite(trace, " %0d %0d", got[i].price, got[i].size);
      $fwrite(trace, "\n");
    end
    if (want.rows_known)
      for (int i = 0; i < 32; i++)
        if (got[i] !== want.levels[i])
          fail($sformatf("snapshot %0d level %0d %h, expected %h", inst, i, got[i],
                         want.levels[i]));
  endtask

  task automatic pulse_reset(bit core);
    @(negedge clk);
    g_reset(core);
    if (core)
      core_rst = 1'b1;
    else
      chan_rst = 1'b1;
    rec_valid      = 1'b0;
    hw_req_valid   = 1'b0;
    snap_req_valid = 1'b0;
    repeat (3) @(negedge clk);
    core_rst = 1'b0;
    chan_rst = 1'b0;
    recent_instrument.delete();
  endtask

  task automatic start_of_day();
    @(negedge clk);
    sod_req = 1'b1;
    @(negedge clk);
    sod_req = 1'b0;
    while (sod_busy)
      @(negedge clk);
    if (trace_on)
      $fdisplay(trace, "D");
    g_start_of_day();
  endtask

  // wait for every expected output, with a time limit
  task automatic drain(int limit = 4000);
    int waited = 0;
    while ((expect_events.size() != 0 || expect_rejects.size() != 0 ||
            expect_replies.size() != 0 || !dut.pipe_empty) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (waited >= limit)
      fail($sformatf("outputs still owed: %0d events, %0d rejects, %0d replies",
                     expect_events.size(), expect_rejects.size(), expect_replies.size()));
  endtask

  function automatic bit near(input logic [31:0] got, input int want);
    int difference;
    difference = int'(got) - want;
    return difference <= count_slack && difference >= -count_slack;
  endfunction

  task automatic check_counters();
    if (!near(cnt_accepted, g_accepted) || !near(cnt_rejected, g_rejected) ||
        !near(cnt_dropped, g_drops) || !near(cnt_trades, g_trades) ||
        (int'(cnt_accepted) + int'(cnt_rejected) + int'(cnt_dropped)) -
        (g_accepted + g_rejected + g_drops) > count_slack)
      fail($sformatf("counters %0d %0d %0d %0d, expected %0d %0d %0d %0d (slack %0d)",
                     cnt_accepted, cnt_rejected, cnt_dropped, cnt_trades, g_accepted,
                     g_rejected, g_drops, g_trades, count_slack));
  endtask

  // ==========================================================================
  // Record builders
  // ==========================================================================
  logic [63:0] next_cseq = 64'h0000_0001_0000_0000;

  function automatic record_t make(logic [1:0] action, logic side, int level, int inst,
                                   logic [31:0] price, logic [31:0] size, logic [31:0] iseq,
                                   bit eom = 1'b0);
    record_t r;
    r.action     = action;
    r.side       = side;
    r.eom        = eom;
    r.level      = 4'(level);
    r.instrument = 8'(inst);
    r.price      = price;
    r.size       = size;
    r.iseq       = iseq;
    r.cseq       = next_cseq;
    next_cseq++;
    return r;
  endfunction

  // a record against the golden book's next sequence
  function automatic record_t next(logic [1:0] action, logic side, int level, int inst,
                                   logic [31:0] price, logic [31:0] size, bit eom = 1'b0);
    return make(action, side, level, inst, price, size, g_seq[inst] + 32'd1, eom);
  endfunction

  function automatic void empty_levels(output level_t levels [32]);
    for (int i = 0; i < 32; i++)
      levels[i] = '0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic begin_test(string name, output int errors_before);
    $display("test %s", name);
    errors_before = errors;
  endtask

  task automatic end_test(string name, int errors_before);
    drain();
    check_counters();
    test_errors += errors - errors_before;
    if (errors == errors_before) begin
      passed++;
      $display("  %s passed", name);
    end else begin
      failed++;
      $display("  %s FAILED", name);
    end
  endtask

  // one reject per reason, each on its own instrument, then a drop
  task automatic test_reasons();
    int mark;
    record_t r;
    begin_test("reasons", mark);

    // book on instruments 10 to 18: bids 100, 99 and asks 105, 106
    for (int i = 10; i <= 18; i++) begin
      send(next(ACT_NEW, SIDE_BID, 0, i, 32'd100, 32'd10));
      send(next(ACT_NEW, SIDE_BID, 1, i, 32'd99, 32'd11));
      send(next(ACT_NEW, SIDE_ASK, 0, i, 32'd105, 32'd12));
      send(next(ACT_NEW, SIDE_ASK, 1, i, 32'd106, 32'd13));
    end

    send(make(ACT_CHANGE, SIDE_BID, 0, 10, 32'd100, 32'd5, g_seq[10] + 32'd2));   // gap
    send(next(ACT_TRADE, SIDE_BID, 0, 11, 32'd101, 32'd5));                       // trade price
    send(next(ACT_CHANGE, SIDE_BID, 0, 12, 32'd100, 32'd0));                      // zero size
    send(next(ACT_DELETE, SIDE_ASK, 2, 13, 32'd0, 32'd0));                        // absent
    send(next(ACT_CHANGE, SIDE_BID, 1, 14, 32'd100, 32'd5));                      // order
    send(next(ACT_NEW, SIDE_BID, 3, 15, 32'd98, 32'd5));                          // beyond empty
    send(next(ACT_NEW, SIDE_ASK, 0, 16, 32'd100, 32'd5, 1'b1));                  // crossed, eom
    send(next(ACT_CHANGE, SIDE_ASK, 0, 17, 32'd101, 32'd5));                      // accepted
    send(next(ACT_TRADE, SIDE_ASK, 1, 18, 32'd106, 32'd14));                      // trade size

    // quarantined: dropped, with and without end of message
    r = next(ACT_CHANGE, SIDE_BID, 0, 10, 32'd100, 32'd5);
    send(r);
    r = next(ACT_CHANGE, SIDE_BID, 0, 11, 32'd100, 32'd5, 1'b1);
    send(r);
    drain();
    if (g_reason[11] != REASON_TRADE_PRICE || g_reason[18] != REASON_TRADE_SIZE)
      fail("golden outcome of the trades is not as intended");
    for (int i = 10; i <= 18; i++)
      snapshot(i);
    end_test("reasons", mark);
  endtask

  // a record that fails several checks takes the reason of the first
  task automatic test_reason_order();
    int mark;
    begin_test("first failing check gives the reason", mark);
    for (int i = 90; i <= 94; i++) begin
      send(next(ACT_NEW, SIDE_BID, 0, i, 32'd100, 32'd10));
      send(next(ACT_NEW, SIDE_ASK, 0, i, 32'd105, 32'd10));
    end
    send(make(ACT_TRADE, SIDE_BID, 0, 90, 32'd100, 32'd0, g_seq[90] + 32'd5));  // gap first
    send(next(ACT_TRADE, SIDE_BID, 5, 91, 32'd100, 32'd0));                     // zero size
    send(next(ACT_CHANGE, SIDE_BID, 5, 92, 32'd999, 32'd0));                    // zero size
    send(next(ACT_CHANGE, SIDE_BID, 5, 93, 32'd999, 32'd1));                    // absent
    send(next(ACT_NEW, SIDE_BID, 2, 94, 32'd200, 32'd1));                       // order
    drain();
    if (g_reason[90] != REASON_SEQ_GAP || g_reason[91] != REASON_ZERO_SIZE ||
        g_reason[92] != REASON_ZERO_SIZE || g_reason[93] != REASON_ABSENT ||
        g_reason[94] != REASON_ORDER)
      fail("golden reasons are not the first failing checks");
    end_test("first failing check gives the reason", mark);
  endtask

  // the opposite side changed in the previous slot: its summary is forwarded
  task automatic test_cross_after_opposite();
    int mark;
    begin_test("crossing against the previous slot", mark);
    send(next(ACT_NEW, SIDE_BID, 0, 95, 32'd100, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 0, 95, 32'd110, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 1, 95, 32'd120, 32'd1));
    drain();
    rec_cycle.delete();
    // ask best moves to 104, then a bid at 104 in the next slot crosses it
    send(next(ACT_NEW, SIDE_ASK, 0, 95, 32'd104, 32'd1));
    send(next(ACT_NEW, SIDE_BID, 0, 95, 32'd104, 32'd1));
    // ask best removed, so a bid at 115 in the next slot no longer crosses
    send(next(ACT_NEW, SIDE_BID, 0, 96, 32'd100, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 0, 96, 32'd110, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 1, 96, 32'd120, 32'd1));
    send(next(ACT_DELETE, SIDE_ASK, 0, 96, 32'd0, 32'd0));
    send(next(ACT_NEW, SIDE_BID, 0, 96, 32'd115, 32'd1));
    send(next(ACT_NEW, SIDE_BID, 0, 96, 32'd121, 32'd1));
    drain();
    if (rec_cycle[1] - rec_cycle[0] != 8)
      fail("crossing record was not in the next slot");
    if (g_reason[95] != REASON_CROSSED || g_quarantined[96] != 1'b1 || g_seq[96] != 32'd5)
      fail("golden outcome of the crossing records is not as intended");
    snapshot(95);
    snapshot(96);
    end_test("crossing against the previous slot", mark);
  endtask

  // the encoder stops taking events: issue stalls and nothing is lost
  task automatic test_encoder_stall();
    int mark;
    int issued;
    int mark_records;
    begin_test("encoder stall", mark);
    mark_records = rec_count;
    ev_ready = 1'b0;
    fork
      begin
        for (int n = 0; n < 48; n++)
          send(next(ACT_NEW, n % 2 == 1 ? SIDE_ASK : SIDE_BID, 0, 97,
                    n % 2 == 1 ? 32'd900 - 32'(n) : 32'd100 + 32'(n), 32'd3, n % 8 == 7));
      end
      begin
        repeat (600) @(negedge clk);
        issued = rec_count;
        ev_ready = 1'b1;
      end
    join
    if (issued - mark_records > 17)
      fail($sformatf("%0d records issued while the encoder was stopped", issued - mark_records));
    drain();
    snapshot(97);
    end_test("encoder stall", mark);
  endtask

  // R1: a 64-record message on one instrument, alternating sides
  task automatic test_same_instrument_burst();
    int mark;
    longint first;
    begin_test("same-instrument burst", mark);
    rec_cycle.delete();
    drain();
    event_wait.delete();
    latency_probe = 1'b1;
    latency_max   = 0;
    for (int n = 0; n < 64; n++) begin
      if (n % 2 == 0)
        send(next(ACT_NEW, SIDE_BID, 0, 20, 32'd1000 + 32'(n), 32'd1 + 32'(n), n == 63));
      else
        send(next(ACT_NEW, SIDE_ASK, 0, 20, 32'd3000 - 32'(n), 32'd1 + 32'(n), n == 63));
    end
    drain();
    latency_probe = 1'b0;
    $display("  record handshake to event taken: at most %0d cycles", latency_max);
    if (latency_max > 10)
      fail("event later than 10 cycles after its record");
    first = rec_cycle[rec_cycle.size() - 64];
    for (int n = 1; n < 64; n++)
      if (rec_cycle[rec_cycle.size() - 64 + n] != first + 8 * n)
        fail($sformatf("record %0d issued at +%0d cycles, expected +%0d", n,
                       rec_cycle[rec_cycle.size() - 64 + n] - first, 8 * n));
    drain();
    if (g_accepted < 64 || g_quarantined[20])
      fail("burst records were not all accepted");
    for (int j = 0; j < LEVELS; j++)
      if (g_row[20][SIDE_BID][j].price != 32'd1000 + 32'(62 - 2 * j))
        fail($sformatf("golden bid level %0d at %0d", j, g_row[20][SIDE_BID][j].price));
    snapshot(20);
    end_test("same-instrument burst", mark);
  endtask

  // R10: a full side, then a crossing order on the other side
  task automatic test_full_side_cross();
    int mark;
    begin_test("full side then crossing order", mark);
    for (int n = 0; n < 17; n++)
      send(next(ACT_NEW, SIDE_BID, 0, 30, 32'd500 + 32'(n), 32'd7));
    send(next(ACT_NEW, SIDE_ASK, 0, 30, 32'd600, 32'd7));
    send(next(ACT_NEW, SIDE_ASK, 0, 30, 32'd516, 32'd7));
    drain();
    if (!g_quarantined[30] || g_reason[30] != REASON_CROSSED)
      fail("crossing order was not rejected as crossed");
    snapshot(30);
    end_test("full side then crossing order", mark);
  endtask

  // a new beyond an empty level is a price-order reject
  task automatic test_beyond_empty();
    int mark;
    begin_test("new beyond an empty level", mark);
    send(next(ACT_NEW, SIDE_BID, 0, 31, 32'd100, 32'd5));
    send(next(ACT_NEW, SIDE_ASK, 0, 31, 32'd105, 32'd5));
    send(next(ACT_NEW, SIDE_BID, 2, 31, 32'd102, 32'd5));
    drain();
    if (!g_quarantined[31] || g_reason[31] != REASON_ORDER)
      fail("new beyond an empty level was not rejected");
    snapshot(31);
    end_test("new beyond an empty level", mark);
  endtask

  // resync refused and accepted across the 2^32 wrap
  task automatic test_resync_wrap();
    int mark;
    level_t levels [32];
    begin_test("resync across the sequence wrap", mark);
    empty_levels(levels);
    levels[0]  = '{price: 32'd200, size: 32'd3};
    levels[16] = '{price: 32'd210, size: 32'd4};
    host_write(40, levels, 32'hFFFF_FFFB);
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd201, 32'd3, 32'hFFFF_FFFC));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd201, 32'd0, 32'hFFFF_FFFD));   // zero size
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd202, 32'd3, 32'hFFFF_FFFE));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd202, 32'd3, 32'hFFFF_FFFF));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd202, 32'd3, 32'd0));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd202, 32'd3, 32'd1));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd202, 32'd3, 32'd2));
    drain();
    if (!g_dropped_valid[40] || g_dropped[40] != 32'd2)
      fail("highest dropped is not 2 after the wrap");

    // refused: S = 0xFFFFFFFF is below dropped 2
    host_write(40, levels, 32'hFFFF_FFFF);
    if (!g_quarantined[40])
      fail("resync below the highest dropped sequence was accepted");
    // accepted: S = 2
    levels[0] = '{price: 32'd202, size: 32'd3};
    host_write(40, levels, 32'd2);
    if (g_quarantined[40])
      fail("resync at the highest dropped sequence was refused");
    // at or below S across the wrap: dropped quietly, then S + 1 applies
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd203, 32'd3, 32'hFFFF_FFFF));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd203, 32'd3, 32'd2, 1'b1));
    send(make(ACT_CHANGE, SIDE_BID, 0, 40, 32'd203, 32'd3, 32'd3));

    // resync at S = 0xFFFFFFFF: record 0 is the next one, not a drop
    host_write(41, levels, 32'hFFFF_FFFF);
    send(make(ACT_CHANGE, SIDE_ASK, 0, 41, 32'd209, 32'd3, 32'd0));
    drain();
    if (g_quarantined[41] || g_seq[41] != 32'd0)
      fail("record 0 after a resync at 0xFFFFFFFF was not applied");
    snapshot(40);
    snapshot(41);
    end_test("resync across the sequence wrap", mark);
  endtask

  // R9: snapshots requested during a burst at the full link rate, one
  // record every 9.6 core cycles, which leaves one slot in six free
  task automatic test_snapshot_burst();
    int mark;
    int snaps_before;
    longint presented [64];
    begin_test("snapshot during a burst", mark);
    rec_cycle.delete();
    snaps_before = snap_count;
    fork
      begin
        longint start = cycle;
        for (int n = 0; n < 64; n++) begin
          while (cycle < start + (n * 48) / 5)
            @(negedge clk);
          presented[n] = cycle;
          if (n % 3 == 2)
            send(next(ACT_CHANGE, SIDE_BID, 0, 50, 32'd700 + 32'(n), 32'd9, n == 63));
          else
            send(next(ACT_NEW, n % 3 == 0 ? SIDE_BID : SIDE_ASK, 0, 50,
                      n % 3 == 0 ? 32'd700 + 32'(n) : 32'd900 - 32'(n), 32'd9, n == 63));
        end
      end
      begin
        for (int k = 0; k < 6; k++)
          snapshot(k % 2 == 0 ? 50 : 51);
      end
    join
    for (int n = 0; n < 64; n++)
      if (rec_cycle[n] - presented[n] > 8)
        fail($sformatf("burst record %0d waited %0d cycles", n, rec_cycle[n] - presented[n]));
    if (snap_count - snaps_before != 6)
      fail("not every snapshot was taken");
    snapshot(50);
    end_test("snapshot during a burst", mark);
  endtask

  // a record presented with a host write of the same instrument: the record
  // goes first and the host write waits one slot; a record after a refused
  // host write of the same instrument waits one slot
  longint host_cycle;

  task automatic test_record_against_host();
    int mark;
    level_t levels [32];
    begin_test("record against a host write", mark);
    empty_levels(levels);
    levels[0]  = '{price: 32'd300, size: 32'd2};
    levels[1]  = '{price: 32'd299, size: 32'd2};
    levels[16] = '{price: 32'd305, size: 32'd2};
    send(next(ACT_NEW, SIDE_BID, 0, 60, 32'd100, 32'd1));
    rec_cycle.delete();
    fork
      host_write(60, levels, 32'd50, 1'b1);
      begin
        while (!hw_req_valid)
          @(negedge clk);
        send(next(ACT_NEW, SIDE_BID, 1, 60, 32'd90, 32'd1));
        while (host_count == 0 || hw_req_valid)
          @(negedge clk);
        send(make(ACT_CHANGE, SIDE_BID, 1, 60, 32'd298, 32'd8, 32'd51));
        send(make(ACT_NEW, SIDE_ASK, 0, 60, 32'd304, 32'd8, 32'd52));
        send(make(ACT_DELETE, SIDE_BID, 0, 60, 32'd0, 32'd0, 32'd53, 1'b1));
      end
    join
    if (host_cycle - rec_cycle[0] != 16)
      fail($sformatf("host write issued %0d cycles after the record", host_cycle - rec_cycle[0]));
    drain();
    if (g_quarantined[60] || g_seq[60] != 32'd53)
      fail("records around the host write were not all applied");
    snapshot(60);

    // staging is empty again after a write, so only occupied levels are sent
    empty_levels(levels);
    levels[0]  = '{price: 32'd2, size: 32'd1};
    levels[16] = '{price: 32'd9, size: 32'd1};
    host_write(61, levels, 32'd7, 1'b1);
    snapshot(61);

    // refused host write, then a record of the same instrument
    send(next(ACT_NEW, SIDE_BID, 0, 62, 32'd10, 32'd1));
    send(make(ACT_NEW, SIDE_BID, 0, 62, 32'd11, 32'd1, 32'd5));
    send(make(ACT_NEW, SIDE_BID, 0, 62, 32'd11, 32'd1, 32'd9));
    drain();
    rec_cycle.delete();
    fork
      host_write(62, levels, 32'd8);
      begin
        int count = host_count;
        while (host_count == count)
          @(negedge clk);
        send(make(ACT_NEW, SIDE_BID, 0, 62, 32'd12, 32'd1, 32'd10));
      end
    join
    if (rec_cycle[0] - host_cycle != 16)
      fail($sformatf("record issued %0d cycles after the refused host write",
                     rec_cycle[0] - host_cycle));
    drain();
    snapshot(62);
    end_test("record against a host write", mark);
  endtask

  // channel or core reset in mid-traffic, then recovery by resync
  task automatic test_reset(bit core);
    int mark;
    level_t levels [32];
    string name = core ? "core reset mid-traffic" : "channel reset mid-traffic";
    begin_test(name, mark);
    // Operations cut by the reset may or may not land, which the reference
    // model does not describe, so the trace ends here.
    if (trace_on)
      $fclose(trace);
    trace_on = 1'b0;
    fork
      begin
        for (int n = 0; n < 40; n++)
          send(next(ACT_NEW, n % 2 == 1 ? SIDE_ASK : SIDE_BID, 0, 70 + n % 3,
                    n % 2 == 1 ? 32'd900 - 32'(n) : 32'd100 + 32'(n), 32'd4));
      end
      begin
        repeat (157) @(negedge clk);
        pulse_reset(core);
      end
    join_any
    disable fork;
    rec_valid = 1'b0;

    // presented in the first cycle after the reset, and held until the
    // sweep is over
    rec       = make(ACT_NEW, SIDE_BID, 0, 72, 32'd1, 32'd1, g_seq[72] + 32'd1, 1'b1);
    rec_valid = 1'b1;
    begin
      int count_before = rec_count;
      while (rec_count == count_before)
        @(negedge clk);
    end
    rec_valid = 1'b0;
    drain();
    for (int i = 70; i < 73; i++)
      snapshot(i);

    empty_levels(levels);
    levels[0]  = '{price: 32'd150, size: 32'd5};
    levels[16] = '{price: 32'd800, size: 32'd5};
    for (int i = 70; i < 73; i++)
      host_write(i, levels, 32'd1000);
    send(make(ACT_NEW, SIDE_BID, 0, 70, 32'd151, 32'd5, 32'd1001));
    send(make(ACT_NEW, SIDE_ASK, 0, 71, 32'd799, 32'd5, 32'd1001, 1'b1));
    drain();
    for (int i = 70; i < 73; i++)
      snapshot(i);
    end_test(name, mark);
  endtask

  // start of day clears the books
  task automatic test_start_of_day();
    int mark;
    begin_test("start of day", mark);
    start_of_day();
    send(next(ACT_NEW, SIDE_BID, 0, 20, 32'd10, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 0, 20, 32'd20, 32'd1, 1'b1));
    drain();
    if (g_seq[20] != 32'd2)
      fail("first records after start of day were not sequence 1 and 2");
    snapshot(20);
    snapshot(40);
    end_test("start of day", mark);
  endtask

  // The encoder stops while records fill the event queue, and a start of
  // day is asked for. It must wait for room and for the records still
  // waiting, and every event must come out in order once events are taken.
  task automatic test_sod_stopped_encoder();
    int     mark;
    int     first_record;
    int     first_event;
    int     issued_at_ask;
    int     issued_at_release;
    int     issued_at_clear;
    longint ask_cycle;
    longint release_cycle;
    longint clear_cycle;
    bit     went_ahead = 1'b0;
    begin_test("start of day against a stopped encoder", mark);
    drain();
    first_record = rec_count;
    first_event  = events_checked;
    ev_ready     = 1'b0;
    fork
      begin
        for (int n = 0; n < 17; n++)
          send(next(ACT_NEW, n % 2 == 1 ? SIDE_ASK : SIDE_BID, 0, 170,
                    n % 2 == 1 ? 32'd900 - 32'(n) : 32'd100 + 32'(n), 32'd3, n == 16));
      end

      // asked once issue has stopped at the queue's mark
      begin
        while (rec_count - first_record < 15)
          @(negedge clk);
        repeat (16) @(negedge clk);
        issued_at_ask = rec_count - first_record;
        ask_cycle     = cycle;
        start_of_day();
        issued_at_clear = rec_count - first_record;
        clear_cycle     = cycle;
      end

      // encoder held stopped for 700 cycles after the request
      begin
        while (!sod_busy)
          @(negedge clk);
        repeat (700) begin
          @(negedge clk);
          if (!went_ahead && (dut.mode != 2'd1 || !sod_busy ||
                              rec_count - first_record != issued_at_ask)) begin
            went_ahead = 1'b1;
            fail("start of day or a record went ahead while the encoder was stopped");
          end
        end
        issued_at_release = rec_count - first_record;
        release_cycle     = cycle;
        ev_ready          = 1'b1;
      end
    join
    drain();
    $display("  encoder stopped: %0d records issued, start of day asked at cycle %0d",
             issued_at_ask, ask_cycle);
    $display("  encoder released at cycle %0d, start of day done at cycle %0d after %0d records",
             release_cycle, clear_cycle, issued_at_clear);
    if (issued_at_ask > 15 || issued_at_release != issued_at_ask)
      fail($sformatf("%0d records issued while the encoder was stopped", issued_at_release));
    if (issued_at_clear != 17)
      fail($sformatf("start of day took effect after %0d of 17 records", issued_at_clear));
    if (events_checked - first_event != 18 || last_event.kind != EVENT_STATUS ||
        last_event.status != STATUS_START_OF_DAY)
      fail($sformatf("%0d events taken, the last of kind %0d status %0d, expected 17 updates and then the start of day",
                     events_checked - first_event, last_event.kind, last_event.status));

    // the book is cleared after the held records
    snapshot(170);
    send(next(ACT_NEW, SIDE_BID, 0, 170, 32'd50, 32'd1, 1'b1));
    drain();
    if (g_quarantined[170] || g_seq[170] != 32'd1)
      fail("first record after the start of day was not applied at sequence 1");
    snapshot(170);
    end_test("start of day against a stopped encoder", mark);
  endtask

  // a follower takes forwarded state only from a record in the slot directly
  // before, and otherwise checks against the book as it now stands
  task automatic test_forward_slot_before();
    int mark;
    int count;
    level_t levels [32];
    begin_test("forwarding only from the slot before", mark);

    // start of day long after the leaders
    for (int n = 0; n < 3; n++)
      send(next(ACT_NEW, SIDE_BID, 0, 102, 32'd300 + 32'(n), 32'd5));
    send(next(ACT_NEW, SIDE_BID, 0, 100, 32'd100, 32'd5));
    drain();
    start_of_day();
    send(next(ACT_NEW, SIDE_BID, 1, 100, 32'd99, 32'd5));
    send(make(ACT_NEW, SIDE_BID, 0, 102, 32'd310, 32'd5, 32'd4));
    drain();
    if (g_reason[100] != REASON_ORDER || g_reason[102] != REASON_SEQ_GAP)
      fail("golden outcome after the start of day is not as intended");

    // start of day in the slot after the leader
    fork
      send(next(ACT_NEW, SIDE_ASK, 0, 101, 32'd105, 32'd5));
      start_of_day();
    join
    if (g_seq[101] != 32'd0)
      fail("leader was not issued ahead of the start of day");
    send(next(ACT_CHANGE, SIDE_ASK, 0, 101, 32'd104, 32'd5));
    drain();
    if (g_reason[101] != REASON_ABSENT)
      fail("golden outcome of the change on a cleared row is not as intended");
    for (int i = 100; i <= 102; i++)
      snapshot(i);

    // host write of another instrument between leader and follower, whose
    // ask row is empty, so a follower given that row would find level 1 absent
    empty_levels(levels);
    levels[0] = '{price: 32'd400, size: 32'd1};
    levels[1] = '{price: 32'd390, size: 32'd1};
    rec_cycle.delete();
    fork
      host_write(104, levels, 32'd10);
      // presented with the host request, after the 32 staging cycles
      begin
        count = host_count;
        repeat (32) @(negedge clk);
        send(next(ACT_NEW, SIDE_BID, 0, 103, 32'd200, 32'd5));
        while (host_count == count)
          @(negedge clk);
        send(next(ACT_CHANGE, SIDE_BID, 0, 103, 32'd201, 32'd6));
      end
    join
    if (host_cycle - rec_cycle[0] != 8)
      fail($sformatf("host write issued %0d cycles after the leader", host_cycle - rec_cycle[0]));
    drain();
    if (g_quarantined[103] || g_seq[103] != 32'd2)
      fail("golden outcome around the host write is not as intended");

    // snapshot of another instrument between leader and follower
    rec_cycle.delete();
    count = snap_count;
    fork
      send(next(ACT_NEW, SIDE_BID, 0, 105, 32'd500, 32'd5));
      begin
        while (rec_cycle.size() == 0)
          @(negedge clk);
        snapshot(106);
      end
      begin
        while (snap_count == count)
          @(negedge clk);
        send(next(ACT_NEW, SIDE_BID, 1, 105, 32'd499, 32'd5));
      end
    join
    if (snap_cycle - rec_cycle[0] != 8 || rec_cycle[1] - rec_cycle[0] != 16)
      fail($sformatf("snapshot at +%0d and follower at +%0d cycles, expected +8 and +16",
                     snap_cycle - rec_cycle[0], rec_cycle[1] - rec_cycle[0]));

    // empty slot between leader and follower
    rec_cycle.delete();
    send(next(ACT_NEW, SIDE_ASK, 0, 107, 32'd600, 32'd5));
    while (cycle < rec_cycle[0] + 8)
      @(negedge clk);
    send(next(ACT_NEW, SIDE_ASK, 1, 107, 32'd601, 32'd5));
    if (rec_cycle[1] - rec_cycle[0] != 16)
      fail($sformatf("follower issued %0d cycles after the leader, expected 16",
                     rec_cycle[1] - rec_cycle[0]));
    drain();
    if (g_quarantined[105] || g_quarantined[107])
      fail("golden outcome after a snapshot or an empty slot is not as intended");
    for (int i = 103; i <= 107; i++)
      snapshot(i);
    end_test("forwarding only from the slot before", mark);
  endtask

  // reset with nothing in flight, so the golden book stays exact
  task automatic reset_idle(bit core);
    drain();
    recent_instrument.delete();
    if (trace_on)
      $fdisplay(trace, "X");
    pulse_reset(core);
    drain();
  endtask

  // Records after a channel or core reset are dropped and leave the book as
  // it was. Instrument 0 goes first after each reset, because 0 is the value
  // that a cleared address register holds.
  task automatic test_forward_reset();
    int mark;
    int other;
    level_t first_rows [32];
    level_t other_rows [32];
    begin_test("forwarding across a reset", mark);
    empty_levels(first_rows);
    first_rows[0]  = '{price: 32'd200, size: 32'd1};
    first_rows[1]  = '{price: 32'd190, size: 32'd2};
    first_rows[16] = '{price: 32'd210, size: 32'd3};
    empty_levels(other_rows);
    other_rows[0]  = '{price: 32'd300, size: 32'd4};
    other_rows[1]  = '{price: 32'd290, size: 32'd5};
    other_rows[2]  = '{price: 32'd280, size: 32'd6};
    other_rows[16] = '{price: 32'd310, size: 32'd7};

    for (int core = 0; core < 2; core++) begin
      other = 120 + core;
      host_write(0, first_rows, g_seq[0] + 32'd10);
      host_write(other, other_rows, g_seq[other] + 32'd10);
      send(next(ACT_CHANGE, SIDE_BID, 0, 0, 32'd201, 32'd8));
      send(next(ACT_CHANGE, SIDE_BID, 1, other, 32'd291, 32'd9));
      reset_idle(core[0]);

      send(next(ACT_NEW, SIDE_BID, 2, 0, 32'd185, 32'd1));
      send(next(ACT_NEW, SIDE_BID, 1, other, 32'd295, 32'd1, 1'b1));
      drain();
      if (!g_quarantined[0] || !g_quarantined[other] || g_row[0][SIDE_BID][0].price != 32'd201 ||
          g_row[other][SIDE_BID][1].price != 32'd291)
        fail("golden book after the reset is not as intended");
      snapshot(0);
      snapshot(other);

      // resync above the dropped sequence, then a record on the new row
      host_write(other, first_rows, g_seq[other] + 32'd5);
      send(next(ACT_NEW, SIDE_BID, 2, other, 32'd180, 32'd1, 1'b1));
      drain();
      if (g_quarantined[other] || g_row[other][SIDE_BID][2].price != 32'd180)
        fail("golden book after the resync is not as intended");
      snapshot(other);
    end
    end_test("forwarding across a reset", mark);
  endtask

  // distinct prices and sizes on every level of both sides
  function automatic void full_levels(output level_t levels [32]);
    for (int i = 0; i < LEVELS; i++) begin
      levels[i]          = '{price: 32'd1000 - 32'(10 * i), size: 32'd100 + 32'(i)};
      levels[LEVELS + i] = '{price: 32'd1100 + 32'(10 * i), size: 32'd200 + 32'(i)};
    end
  endfunction

  // an accepted host write of 32 occupied levels, then records and a
  // snapshot in the first slots that may issue after it
  task automatic test_host_full();
    int mark;
    int count;
    level_t levels [32];
    begin_test("host write of full rows", mark);
    full_levels(levels);

    rec_cycle.delete();
    count = host_count;
    fork
      host_write(110, levels, 32'd500);
      begin
        while (host_count == count)
          @(negedge clk);
        send(make(ACT_CHANGE, SIDE_BID, 15, 110, 32'd846, 32'd7, 32'd501));
        send(make(ACT_CHANGE, SIDE_ASK, 15, 110, 32'd1249, 32'd8, 32'd502));
        send(make(ACT_NEW, SIDE_BID, 0, 110, 32'd1099, 32'd9, 32'd503));
        send(make(ACT_DELETE, SIDE_ASK, 0, 110, 32'd0, 32'd0, 32'd504));
        send(make(ACT_CHANGE, SIDE_BID, 8, 110, 32'd925, 32'd10, 32'd505, 1'b1));
      end
    join
    $display("  host write done to first record: %0d cycles", rec_cycle[0] - host_done_cycle);
    if (rec_cycle[0] - host_done_cycle > 16)
      fail("first record waited more than two slots after the host write");
    for (int n = 1; n < 5; n++)
      if (rec_cycle[n] - rec_cycle[n-1] != 8)
        fail($sformatf("record %0d issued %0d cycles after the one before", n,
                       rec_cycle[n] - rec_cycle[n-1]));
    drain();
    if (g_quarantined[110] || g_seq[110] != 32'd505)
      fail("records after the host write were not all accepted");
    snapshot(110);

    // crossing against the written bid best
    send(make(ACT_NEW, SIDE_ASK, 0, 110, 32'd1099, 32'd11, 32'd506, 1'b1));
    drain();
    if (g_reason[110] != REASON_CROSSED)
      fail("golden outcome of the crossing ask is not as intended");
    snapshot(110);

    // snapshot in the first slot after the write
    count = host_count;
    fork
      host_write(111, levels, 32'd40);
      begin
        while (host_count == count)
          @(negedge clk);
        snapshot(111);
      end
    join
    if (snap_cycle - host_done_cycle > 16)
      fail("snapshot waited more than two slots after the host write");
    end_test("host write of full rows", mark);
  endtask

  // host writes with some or no levels occupied over full rows: every level
  // not written as occupied must read back empty
  task automatic test_host_partial();
    int mark;
    int count;
    level_t levels [32];
    begin_test("host write of partial rows", mark);
    full_levels(levels);
    host_write(112, levels, 32'd10);

    // bid levels 1 to 5 and ask levels 1 to 11, all 32 staged
    empty_levels(levels);
    for (int i = 0; i < 5; i++)
      levels[i] = '{price: 32'd500 - 32'(10 * i), size: 32'd1 + 32'(i)};
    for (int i = 0; i < 11; i++)
      levels[LEVELS + i] = '{price: 32'd510 + 32'(10 * i), size: 32'd11 + 32'(i)};
    count = host_count;
    fork
      host_write(112, levels, 32'd20);
      begin
        while (host_count == count)
          @(negedge clk);
        snapshot(112);
      end
    join

    // the old level 6 bid and level 12 ask would change these outcomes
    send(make(ACT_NEW, SIDE_BID, 5, 112, 32'd455, 32'd6, 32'd21));
    send(make(ACT_NEW, SIDE_ASK, 0, 112, 32'd505, 32'd7, 32'd22));
    drain();
    if (g_quarantined[112])
      fail("records after the partial host write were not accepted");
    snapshot(112);
    send(make(ACT_DELETE, SIDE_ASK, 12, 112, 32'd0, 32'd0, 32'd23, 1'b1));
    drain();
    if (g_reason[112] != REASON_ABSENT)
      fail("golden outcome of the delete is not as intended");
    snapshot(112);

    // empty rows over full ones, then a snapshot in the first free slot
    empty_levels(levels);
    count = host_count;
    fork
      host_write(111, levels, 32'd50);
      begin
        while (host_count == count)
          @(negedge clk);
        snapshot(111);
      end
    join

    // empty rows over full ones, then a record in the first free slot
    rec_cycle.delete();
    count = host_count;
    fork
      host_write(110, levels, 32'd600);
      begin
        while (host_count == count)
          @(negedge clk);
        send(make(ACT_CHANGE, SIDE_ASK, 0, 110, 32'd1, 32'd1, 32'd601, 1'b1));
      end
    join
    if (rec_cycle[0] - host_done_cycle > 16)
      fail("record waited more than two slots after the host write");
    drain();
    if (g_reason[110] != REASON_ABSENT)
      fail("golden outcome of the change on an empty row is not as intended");
    snapshot(110);
    snapshot(111);
    end_test("host write of partial rows", mark);
  endtask

  // ==========================================================================
  // Trades
  // ==========================================================================

  // bids 100x10, 99x11 and asks 105x12, 106x13, written at S
  function automatic void small_levels(output level_t levels [32]);
    empty_levels(levels);
    levels[0]          = '{price: 32'd100, size: 32'd10};
    levels[1]          = '{price: 32'd99, size: 32'd11};
    levels[LEVELS]     = '{price: 32'd105, size: 32'd12};
    levels[LEVELS + 1] = '{price: 32'd106, size: 32'd13};
  endfunction

  task automatic check_level(int inst, logic side, int level, logic [31:0] price,
                             logic [31:0] size);
    if (g_row[inst][side][level].price != price || g_row[inst][side][level].size != size)
      fail($sformatf("golden level %0d of side %0d of instrument %0d is %0d x %0d, intended %0d x %0d",
                     level + 1, side, inst, g_row[inst][side][level].price,
                     g_row[inst][side][level].size, price, size));
  endtask

  task automatic check_spacing(int count);
    for (int n = 1; n < count; n++)
      if (rec_cycle[n] - rec_cycle[n-1] != 8)
        fail($sformatf("record %0d issued %0d cycles after the one before", n,
                       rec_cycle[n] - rec_cycle[n-1]));
  endtask

  // partial and full fills at levels 1, 8 and 16, and the summaries left
  task automatic test_trade_fills();
    int mark;
    level_t levels [32];
    begin_test("trade fills", mark);
    full_levels(levels);
    host_write(130, levels, 32'd100);

    // partial fills, the last one ending a message
    send(next(ACT_TRADE, SIDE_BID, 0, 130, 32'd1000, 32'd40));
    send(next(ACT_TRADE, SIDE_BID, 7, 130, 32'd930, 32'd1));
    send(next(ACT_TRADE, SIDE_BID, 15, 130, 32'd850, 32'd114));
    send(next(ACT_TRADE, SIDE_ASK, 0, 130, 32'd1100, 32'd199));
    send(next(ACT_TRADE, SIDE_ASK, 7, 130, 32'd1170, 32'd7));
    send(next(ACT_TRADE, SIDE_ASK, 15, 130, 32'd1250, 32'd1, 1'b1));
    drain();
    if (!last_update.eom || last_update.action != ACT_TRADE)
      fail("the trade that ends the message gave no update event with end of message");
    check_level(130, SIDE_BID, 0, 32'd1000, 32'd60);
    check_level(130, SIDE_BID, 15, 32'd850, 32'd1);
    check_level(130, SIDE_ASK, 15, 32'd1250, 32'd214);
    snapshot(130);

    // full fill of level 8: levels 9 to 16 move in and level 16 is empty
    send(next(ACT_TRADE, SIDE_BID, 7, 130, 32'd930, 32'd106));
    drain();
    check_level(130, SIDE_BID, 7, 32'd920, 32'd108);
    check_level(130, SIDE_BID, 14, 32'd850, 32'd1);
    check_level(130, SIDE_BID, 15, 32'd0, 32'd0);
    snapshot(130);

    // full fills of level 16 of a full side and of the last bid level
    send(next(ACT_TRADE, SIDE_ASK, 15, 130, 32'd1250, 32'd214));
    send(next(ACT_TRADE, SIDE_BID, 14, 130, 32'd850, 32'd1));
    drain();
    check_level(130, SIDE_ASK, 15, 32'd0, 32'd0);
    check_level(130, SIDE_BID, 14, 32'd0, 32'd0);
    snapshot(130);

    // full fills of level 1: best bid 990, best ask 1110
    send(next(ACT_TRADE, SIDE_BID, 0, 130, 32'd1000, 32'd60));
    send(next(ACT_TRADE, SIDE_ASK, 0, 130, 32'd1100, 32'd1, 1'b1));
    drain();
    snapshot(130);

    // crossing checks against the summaries the fills wrote
    send(next(ACT_NEW, SIDE_BID, 0, 130, 32'd1105, 32'd3));
    drain();
    send(next(ACT_TRADE, SIDE_BID, 0, 130, 32'd1105, 32'd3));
    drain();
    send(next(ACT_NEW, SIDE_ASK, 0, 130, 32'd995, 32'd3));
    drain();
    if (g_quarantined[130])
      fail("golden outcome of the orders inside the filled spread is not as intended");
    send(next(ACT_NEW, SIDE_BID, 0, 130, 32'd995, 32'd3, 1'b1));
    drain();
    if (g_reason[130] != REASON_CROSSED)
      fail("golden outcome of the crossing bid is not as intended");
    snapshot(130);

    // the only level of a side filled, then any ask price is open
    send(next(ACT_NEW, SIDE_BID, 0, 131, 32'd100, 32'd5));
    send(next(ACT_NEW, SIDE_ASK, 0, 131, 32'd105, 32'd5));
    drain();
    send(next(ACT_TRADE, SIDE_BID, 0, 131, 32'd100, 32'd5));
    drain();
    send(next(ACT_NEW, SIDE_ASK, 0, 131, 32'd50, 32'd5, 1'b1));
    drain();
    if (g_quarantined[131])
      fail("golden outcome after the side was emptied is not as intended");
    snapshot(131);

    // sizes and prices with the top bit set, compared unsigned
    empty_levels(levels);
    levels[0]      = '{price: 32'h8000_0064, size: 32'hFFFF_FFF0};
    levels[1]      = '{price: 32'h0000_0064, size: 32'h0000_0010};
    levels[LEVELS] = '{price: 32'hFFFF_FF00, size: 32'hFFFF_FFFF};
    host_write(132, levels, 32'd7);
    send(next(ACT_TRADE, SIDE_BID, 0, 132, 32'h8000_0064, 32'h0000_0010));
    send(next(ACT_TRADE, SIDE_ASK, 0, 132, 32'hFFFF_FF00, 32'hFFFF_FFFE));
    send(next(ACT_TRADE, SIDE_BID, 1, 132, 32'h0000_0064, 32'h0000_0010, 1'b1));
    drain();
    if (g_quarantined[132])
      fail("golden outcome of the wide fills is not as intended");
    check_level(132, SIDE_BID, 0, 32'h8000_0064, 32'hFFFF_FFE0);
    check_level(132, SIDE_BID, 1, 32'd0, 32'd0);
    check_level(132, SIDE_ASK, 0, 32'hFFFF_FF00, 32'd1);
    snapshot(132);
    end_test("trade fills", mark);
  endtask

  // records on one instrument in consecutive slots, trades among them
  task automatic test_trade_forwarding();
    int mark;
    level_t levels [32];
    begin_test("trade forwarding", mark);

    // same side: each record sees the row its leader wrote one slot before
    empty_levels(levels);
    for (int i = 0; i < 5; i++)
      levels[i] = '{price: 32'd100 - 32'(i), size: 32'd10 + 32'(i)};
    levels[LEVELS]     = '{price: 32'd110, size: 32'd20};
    levels[LEVELS + 1] = '{price: 32'd111, size: 32'd21};
    host_write(135, levels, 32'd10);
    drain();
    rec_cycle.delete();
    send(next(ACT_NEW, SIDE_BID, 0, 135, 32'd101, 32'd5));       // 101 100 99 98 97 96
    send(next(ACT_TRADE, SIDE_BID, 0, 135, 32'd101, 32'd2));     // trade after new
    send(next(ACT_TRADE, SIDE_BID, 0, 135, 32'd101, 32'd3));     // trade after trade, full
    send(next(ACT_CHANGE, SIDE_BID, 0, 135, 32'd100, 32'd8));    // change after trade
    send(next(ACT_TRADE, SIDE_BID, 0, 135, 32'd100, 32'd8));     // trade after change, full
    send(next(ACT_DELETE, SIDE_BID, 1, 135, 32'd0, 32'd0));      // delete after trade
    send(next(ACT_TRADE, SIDE_BID, 1, 135, 32'd97, 32'd13));     // trade after delete, full
    send(next(ACT_TRADE, SIDE_BID, 1, 135, 32'd96, 32'd4));      // trade after trade
    send(next(ACT_NEW, SIDE_BID, 2, 135, 32'd95, 32'd1));        // new after trade
    send(next(ACT_TRADE, SIDE_BID, 2, 135, 32'd95, 32'd1, 1'b1)); // trade after new, full
    check_spacing(10);
    drain();
    if (g_quarantined[135] || g_seq[135] != 32'd20)
      fail("golden outcome of the same-side run is not as intended");
    check_level(135, SIDE_BID, 0, 32'd99, 32'd11);
    check_level(135, SIDE_BID, 1, 32'd96, 32'd10);
    check_level(135, SIDE_BID, 2, 32'd0, 32'd0);
    snapshot(135);

    // Opposite sides: the crossing checks after a fill of level 1 see the
    // best price only through the forwarded summary.
    empty_levels(levels);
    for (int i = 0; i < 3; i++) begin
      levels[i]          = '{price: 32'd100 - 32'(i), size: 32'd10 + 32'(i)};
      levels[LEVELS + i] = '{price: 32'd105 + 32'(i), size: 32'd20 + 32'(i)};
    end
    host_write(136, levels, 32'd10);
    drain();
    rec_cycle.delete();
    send(next(ACT_NEW, SIDE_ASK, 0, 136, 32'd104, 32'd5));       // asks 104 105 106 107
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd100, 32'd10));    // trade after new, full
    send(next(ACT_NEW, SIDE_ASK, 0, 136, 32'd100, 32'd5));       // new after trade, best bid 99
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd99, 32'd1));      // trade after new
    send(next(ACT_CHANGE, SIDE_ASK, 0, 136, 32'd100, 32'd7));    // change after trade
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd99, 32'd10));     // trade after change, full
    send(next(ACT_CHANGE, SIDE_ASK, 0, 136, 32'd99, 32'd7));     // change after trade, best bid 98
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd98, 32'd2));      // trade after change
    send(next(ACT_DELETE, SIDE_ASK, 0, 136, 32'd0, 32'd0));      // delete after trade
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd98, 32'd10));     // trade after delete, bid empty
    send(next(ACT_TRADE, SIDE_ASK, 0, 136, 32'd104, 32'd5));     // trade after trade, best ask 105
    send(next(ACT_NEW, SIDE_BID, 0, 136, 32'd104, 32'd1));       // new after trade
    send(next(ACT_TRADE, SIDE_ASK, 0, 136, 32'd105, 32'd1));     // trade after new
    send(next(ACT_TRADE, SIDE_BID, 0, 136, 32'd104, 32'd1));     // trade after trade, bid empty
    send(next(ACT_DELETE, SIDE_ASK, 1, 136, 32'd0, 32'd0));      // delete after trade
    send(next(ACT_NEW, SIDE_BID, 0, 136, 32'd104, 32'd2, 1'b1)); // new after delete
    check_spacing(16);
    drain();
    if (g_quarantined[136] || g_seq[136] != 32'd26)
      fail("golden outcome of the opposite-side run is not as intended");
    check_level(136, SIDE_ASK, 0, 32'd105, 32'd19);
    check_level(136, SIDE_ASK, 1, 32'd107, 32'd22);
    check_level(136, SIDE_BID, 0, 32'd104, 32'd2);
    snapshot(136);

    // fills that raise the best ask and then empty the side, each followed
    // by a bid that the old summary would find crossed
    rec_cycle.delete();
    send(next(ACT_TRADE, SIDE_ASK, 0, 136, 32'd105, 32'd19));    // best ask 107
    send(next(ACT_NEW, SIDE_BID, 0, 136, 32'd106, 32'd1));
    send(next(ACT_TRADE, SIDE_ASK, 0, 136, 32'd107, 32'd22));    // ask side empty
    send(next(ACT_NEW, SIDE_BID, 0, 136, 32'd200, 32'd1));
    send(next(ACT_NEW, SIDE_ASK, 0, 136, 32'd200, 32'd1, 1'b1)); // crossed
    check_spacing(5);
    drain();
    if (g_reason[136] != REASON_CROSSED)
      fail("golden outcome of the crossing order is not as intended");
    snapshot(136);
    end_test("trade forwarding", mark);
  endtask

  // Every trade reject, each followed in the next slot and again later by a
  // record of the instrument, which is dropped, and by a snapshot.
  task automatic test_trade_rejects();
    int mark;
    int rejected_before, dropped_before;
    record_t r;
    record_t bad [13];
    logic [3:0] intended [13];
    level_t levels [32];
    begin_test("trade rejects", mark);
    small_levels(levels);
    for (int i = 0; i < 13; i++)
      host_write(140 + i, levels, 32'd10);
    levels[0].price = 32'h8000_0064;
    host_write(150, levels, 32'd10);
    levels[0] = '{price: 32'd100, size: 32'h10};
    host_write(151, levels, 32'd10);

    bad[0]  = make(ACT_TRADE, SIDE_BID, 0, 140, 32'd100, 32'd5, 32'd12);
    bad[1]  = make(ACT_TRADE, SIDE_BID, 0, 141, 32'd100, 32'd0, 32'd11);
    bad[2]  = make(ACT_TRADE, SIDE_BID, 2, 142, 32'd0, 32'd1, 32'd11);
    bad[3]  = make(ACT_TRADE, SIDE_ASK, 0, 143, 32'd104, 32'd1, 32'd11, 1'b1);
    bad[4]  = make(ACT_TRADE, SIDE_ASK, 0, 144, 32'd105, 32'd13, 32'd11);
    bad[5]  = make(ACT_TRADE, SIDE_ASK, 0, 145, 32'd1, 32'd1, 32'd13);
    bad[6]  = make(ACT_TRADE, SIDE_BID, 4, 146, 32'd0, 32'd0, 32'd11);
    bad[7]  = make(ACT_TRADE, SIDE_ASK, 2, 147, 32'd107, 32'd1, 32'd11);
    bad[8]  = make(ACT_TRADE, SIDE_BID, 0, 148, 32'd101, 32'd11, 32'd11);
    bad[9]  = make(ACT_TRADE, SIDE_BID, 1, 149, 32'd100, 32'd1, 32'd11);
    bad[10] = make(ACT_TRADE, SIDE_BID, 0, 150, 32'h0000_0064, 32'd1, 32'd11);
    bad[11] = make(ACT_TRADE, SIDE_BID, 0, 151, 32'd100, 32'hFFFF_FFF0, 32'd11);
    bad[12] = make(ACT_TRADE, SIDE_BID, 0, 152, 32'd100, 32'd11, 32'd11, 1'b1);
    intended = '{REASON_SEQ_GAP, REASON_ZERO_SIZE, REASON_ABSENT, REASON_TRADE_PRICE,
                 REASON_TRADE_SIZE, REASON_SEQ_GAP, REASON_ZERO_SIZE, REASON_ABSENT,
                 REASON_TRADE_PRICE, REASON_TRADE_PRICE, REASON_TRADE_PRICE,
                 REASON_TRADE_SIZE, REASON_TRADE_SIZE};

    drain();
    rejected_before = int'(cnt_rejected);
    dropped_before  = int'(cnt_dropped);
    reject_reasons.delete();
    status_reasons.delete();
    for (int i = 0; i < 13; i++) begin
      send(bad[i]);
      // a follower that would be accepted on the book as written
      r = make(2'(i % 4), SIDE_ASK, 1, 140 + i, 32'd106, 32'd1, bad[i].iseq + 32'd1, i == 4);
      if (r.action == ACT_NEW) begin
        r.level = 4'd2;
        r.price = 32'd107;
      end
      send(r);
    end
    drain();
    for (int i = 0; i < 13; i++) begin
      if (g_reason[140 + i] != intended[i])
        fail($sformatf("golden reason of instrument %0d is %0d, intended %0d", 140 + i,
                       g_reason[140 + i], intended[i]));
      snapshot(140 + i);
      send(make(ACT_TRADE, SIDE_BID, 0, 140 + i, 32'd100, 32'd1, bad[i].iseq + 32'd2));
    end
    drain();

    if (reject_reasons.size() != 13 || status_reasons.size() != 13)
      fail($sformatf("%0d reject entries and %0d status events, expected 13 each",
                     reject_reasons.size(), status_reasons.size()));
    else
      for (int i = 0; i < 13; i++)
        if (reject_reasons[i] != {4'd0, intended[i]} || status_reasons[i] != intended[i])
          fail($sformatf("reject %0d: entry reason %0d and event reason %0d, expected %0d", i,
                         reject_reasons[i], status_reasons[i], intended[i]));
    if (int'(cnt_rejected) - rejected_before != 13 || int'(cnt_dropped) - dropped_before != 26)
      fail($sformatf("%0d rejected and %0d dropped, expected 13 and 26",
                     int'(cnt_rejected) - rejected_before, int'(cnt_dropped) - dropped_before));
    end_test("trade rejects", mark);
  endtask

  // quarantine, resync, start of day and channel reset act on trades as on
  // any other record
  task automatic test_trade_quarantine();
    int mark;
    level_t levels [32];
    begin_test("trades in quarantine and resync", mark);
    small_levels(levels);

    // quarantined: trades are dropped and raise the highest dropped sequence
    host_write(155, levels, 32'd20);
    send(make(ACT_CHANGE, SIDE_BID, 0, 155, 32'd100, 32'd0, 32'd21));
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd100, 32'd1, 32'd22));
    send(make(ACT_TRADE, SIDE_ASK, 0, 155, 32'd105, 32'd1, 32'd23, 1'b1));
    drain();
    host_write(155, levels, 32'd22);
    if (!g_quarantined[155] || g_dropped[155] != 32'd23)
      fail("golden outcome of the trades in quarantine is not as intended");
    snapshot(155);

    // resynced: trades at or below S are dropped, S + 1 applies
    host_write(155, levels, 32'd23);
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd100, 32'd1, 32'd22));
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd100, 32'd1, 32'd23, 1'b1));
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd100, 32'd4, 32'd24));
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd100, 32'd6, 32'd25, 1'b1));
    drain();
    if (g_quarantined[155] || g_seq[155] != 32'd25)
      fail("golden outcome of the trades after the resync is not as intended");
    check_level(155, SIDE_BID, 0, 32'd99, 32'd11);
    snapshot(155);

    // resynced: a trade at S + 2 is a gap
    host_write(156, levels, 32'd30);
    send(make(ACT_TRADE, SIDE_BID, 0, 156, 32'd100, 32'd1, 32'd32, 1'b1));
    drain();
    if (g_reason[156] != REASON_SEQ_GAP)
      fail("golden outcome of the trade at S + 2 is not as intended");
    snapshot(156);

    // start of day: the books the trades would hit are gone
    start_of_day();
    send(make(ACT_TRADE, SIDE_BID, 0, 155, 32'd99, 32'd1, 32'd1));
    send(make(ACT_TRADE, SIDE_BID, 0, 157, 32'd100, 32'd1, 32'd2));
    send(make(ACT_NEW, SIDE_BID, 0, 158, 32'd100, 32'd5, 32'd1));
    send(make(ACT_TRADE, SIDE_BID, 0, 158, 32'd100, 32'd2, 32'd2));
    send(make(ACT_TRADE, SIDE_BID, 0, 158, 32'd100, 32'd3, 32'd3, 1'b1));
    drain();
    if (g_reason[155] != REASON_ABSENT || g_reason[157] != REASON_SEQ_GAP ||
        g_quarantined[158] || g_row[158][SIDE_BID][0].size != 32'd0)
      fail("golden outcome of the trades after the start of day is not as intended");
    for (int i = 155; i <= 158; i++)
      snapshot(i);

    // instruments held with reasons 8 and 9 before the start of day
    send(make(ACT_NEW, SIDE_BID, 0, 143, 32'd100, 32'd5, 32'd1, 1'b1));
    drain();
    if (g_quarantined[143])
      fail("golden outcome of the record after the start of day is not as intended");
    snapshot(143);
    snapshot(144);

    // Channel reset: trades are dropped until the resync. Instrument 159
    // goes into the reset with reason 8 and comes out with reason 7.
    send(make(ACT_NEW, SIDE_BID, 0, 159, 32'd100, 32'd5, 32'd1));
    send(make(ACT_TRADE, SIDE_BID, 0, 159, 32'd101, 32'd1, 32'd2));
    send(make(ACT_NEW, SIDE_BID, 0, 158, 32'd100, 32'd5, 32'd4));
    drain();
    if (g_reason[159] != REASON_TRADE_PRICE)
      fail("golden outcome of the trade before the reset is not as intended");
    reset_idle(1'b0);
    snapshot(159);
    send(make(ACT_TRADE, SIDE_BID, 0, 158, 32'd100, 32'd1, 32'd5));
    send(make(ACT_TRADE, SIDE_BID, 0, 158, 32'd100, 32'd1, 32'd6, 1'b1));
    send(make(ACT_TRADE, SIDE_BID, 0, 159, 32'd100, 32'd1, 32'd3));
    send(make(ACT_CHANGE, SIDE_BID, 0, 159, 32'd100, 32'd4, 32'd4, 1'b1));
    drain();
    snapshot(158);
    snapshot(159);
    host_write(159, levels, 32'd3);
    if (!g_quarantined[159] || g_reason[159] != REASON_CHANNEL)
      fail("golden outcome of the refused resync after the reset is not as intended");
    snapshot(159);
    host_write(158, levels, 32'd5);
    host_write(158, levels, 32'd6);
    send(make(ACT_TRADE, SIDE_BID, 0, 158, 32'd100, 32'd10, 32'd7, 1'b1));
    drain();
    if (g_quarantined[158] || g_row[158][SIDE_BID][0].price != 32'd99)
      fail("golden outcome of the trades after the reset is not as intended");
    snapshot(158);
    end_test("trades in quarantine and resync", mark);
  endtask

  // cnt_trades counts accepted trades only, survives a channel reset and is
  // cleared by a core reset; the update event carries the trade
  task automatic test_trade_counter();
    int mark;
    logic [31:0] trades_before;
    record_t r;
    level_t levels [32];
    begin_test("trade counter", mark);
    small_levels(levels);
    host_write(160, levels, 32'd40);
    drain();
    trades_before = cnt_trades;

    r = next(ACT_TRADE, SIDE_ASK, 1, 160, 32'd106, 32'd3, 1'b1);
    send(r);
    drain();
    if (last_update.kind != EVENT_UPDATE || last_update.action != ACT_TRADE ||
        last_update.side != SIDE_ASK || last_update.level != 4'd1 ||
        last_update.instrument != 8'd160 || last_update.price != 32'd106 ||
        last_update.size != 32'd3 || last_update.iseq != 32'd41 || !last_update.eom)
      fail($sformatf("update event of the trade is %h", last_update));
    send(next(ACT_TRADE, SIDE_BID, 1, 160, 32'd99, 32'd11));
    send(next(ACT_NEW, SIDE_BID, 1, 160, 32'd98, 32'd1));
    send(next(ACT_TRADE, SIDE_BID, 0, 160, 32'd100, 32'd11));
    send(next(ACT_TRADE, SIDE_BID, 0, 160, 32'd100, 32'd1, 1'b1));
    drain();
    if (cnt_trades - trades_before != 32'd2)
      fail($sformatf("cnt_trades rose by %0d over two accepted trades", cnt_trades - trades_before));

    trades_before = cnt_trades;
    reset_idle(1'b0);
    if (cnt_trades != trades_before || trades_before == 32'd0)
      fail($sformatf("cnt_trades %0d after a channel reset, %0d trades_before", cnt_trades, trades_before));
    reset_idle(1'b1);
    if (cnt_trades != 32'd0)
      fail($sformatf("cnt_trades %0d after a core reset", cnt_trades));
    host_write(160, levels, 32'd50);
    send(next(ACT_TRADE, SIDE_BID, 0, 160, 32'd100, 32'd10, 1'b1));
    drain();
    if (cnt_trades != 32'd1)
      fail($sformatf("cnt_trades %0d after one trade since the core reset", cnt_trades));
    end_test("trade counter", mark);
  endtask

  // ==========================================================================
  // Snapshot and host write after a trade
  // ==========================================================================

  // Neither uses forwarding, so each waits out the slot directly after a
  // write to its instrument and issues in the slot after that.
  localparam longint FIRST_ALLOWED = 16;

  // A request raised at a falling edge is first sampled at the next rising
  // edge, whose number is one above the count.
  task automatic report_after(string name, longint asked, longint issued);
    $display("  trade issued at cycle %0d (slot k), %0s requested from cycle %0d, issued at cycle %0d (slot k+%0d)",
             rec_cycle[0], name, asked, issued, (issued - rec_cycle[0]) / 8);
    if (asked - rec_cycle[0] > 8)
      fail($sformatf("%0s request was not waiting for slot k+1", name));
    if (issued - rec_cycle[0] != FIRST_ALLOWED)
      fail($sformatf("%0s issued %0d cycles after the trade, expected %0d", name,
                     issued - rec_cycle[0], FIRST_ALLOWED));
  endtask

  task automatic snapshot_after(record_t r);
    longint asked;
    rec_cycle.delete();
    fork
      send(r);
      begin
        while (rec_cycle.size() == 0)
          @(negedge clk);
        snapshot(int'(r.instrument));
      end
      begin
        @(posedge snap_req_valid);
        asked = cycle + 1;
      end
    join
    report_after("snapshot", asked, snap_cycle);
  endtask

  // The levels are staged first, so that the request is raised in the
  // cycle after the record's handshake and waits for the next slot.
  task automatic host_write_after(record_t r, int inst, level_t levels [32], logic [31:0] s);
    int     mark;
    longint asked;
    for (int i = 0; i < 32; i++) begin
      @(negedge clk);
      hw_stage_we    = 1'b1;
      hw_stage_index = 5'(i);
      hw_stage_level = levels[i];
    end
    @(negedge clk);
    hw_stage_we = 1'b0;
    rec_cycle.delete();
    send(r);
    tb_stage      = levels;
    hw_instrument = 8'(inst);
    hw_seq        = s;
    hw_req_valid  = 1'b1;
    asked         = cycle + 1;
    mark          = host_count;
    while (host_count == mark)
      @(negedge clk);
    hw_req_valid = 1'b0;
    mark         = done_count;
    while (done_count == mark)
      @(negedge clk);
    report_after(hw_accepted ? "host write (accepted)" : "host write (refused)", asked, host_cycle);
  endtask

  // each snapshot must show the row and sequence that its trade wrote
  task automatic test_snapshot_after_trade();
    int mark;
    level_t levels [32];
    begin_test("snapshot in the slot after a trade", mark);
    full_levels(levels);
    host_write(172, levels, 32'd60);
    drain();

    // partial fill of bid level 1
    snapshot_after(next(ACT_TRADE, SIDE_BID, 0, 172, 32'd1000, 32'd40));
    check_level(172, SIDE_BID, 0, 32'd1000, 32'd60);

    // full fill of bid level 1, the outer levels move in
    snapshot_after(next(ACT_TRADE, SIDE_BID, 0, 172, 32'd1000, 32'd60));
    check_level(172, SIDE_BID, 0, 32'd990, 32'd101);
    check_level(172, SIDE_BID, 15, 32'd0, 32'd0);

    // partial and full fills of ask level 2, the last ending a message
    snapshot_after(next(ACT_TRADE, SIDE_ASK, 1, 172, 32'd1110, 32'd1));
    check_level(172, SIDE_ASK, 1, 32'd1110, 32'd200);
    snapshot_after(next(ACT_TRADE, SIDE_ASK, 1, 172, 32'd1110, 32'd200, 1'b1));
    check_level(172, SIDE_ASK, 1, 32'd1120, 32'd202);

    // a rejected trade, so the snapshot shows status 1 and the old row
    snapshot_after(next(ACT_TRADE, SIDE_BID, 0, 172, 32'd991, 32'd1));
    if (g_reason[172] != REASON_TRADE_PRICE || g_seq[172] != 32'd64)
      fail("golden outcome of the rejected trade is not as intended");
    end_test("snapshot in the slot after a trade", mark);
  endtask

  // a host write after an accepted, a dropped and a rejected trade, each
  // decided against the tables that the trade wrote
  task automatic test_host_after_trade();
    int mark;
    level_t levels [32];
    level_t written [32];
    begin_test("host write in the slot after a trade", mark);
    small_levels(levels);
    full_levels(written);

    // accepted trade, then an accepted write of new rows
    host_write(174, levels, 32'd20);
    drain();
    host_write_after(next(ACT_TRADE, SIDE_BID, 0, 174, 32'd100, 32'd4), 174, written, 32'd30);
    if (g_quarantined[174] || g_seq[174] != 32'd30)
      fail("golden outcome of the write after an accepted trade is not as intended");
    snapshot(174);
    send(make(ACT_TRADE, SIDE_BID, 0, 174, 32'd1000, 32'd100, 32'd31));
    send(make(ACT_TRADE, SIDE_ASK, 15, 174, 32'd1250, 32'd1, 32'd32, 1'b1));
    drain();
    if (g_quarantined[174] || g_seq[174] != 32'd32)
      fail("records on the written rows were not applied");
    snapshot(174);

    // Quarantined with the dropped flag clear, then a dropped trade at 45
    // sets it, so a write at 44 must be refused with 45 in its reply.
    host_write(175, levels, 32'd40);
    send(make(ACT_CHANGE, SIDE_BID, 0, 175, 32'd100, 32'd0, 32'd41));
    drain();
    host_write_after(make(ACT_TRADE, SIDE_BID, 0, 175, 32'd100, 32'd1, 32'd45), 175, written,
                     32'd44);
    if (!g_quarantined[175] || !g_dropped_valid[175] || g_dropped[175] != 32'd45)
      fail("golden outcome of the write after a dropped trade is not as intended");
    snapshot(175);
    host_write(175, written, 32'd45);
    send(make(ACT_TRADE, SIDE_ASK, 0, 175, 32'd1100, 32'd5, 32'd46, 1'b1));
    drain();
    if (g_quarantined[175] || g_seq[175] != 32'd46)
      fail("golden outcome of the resync after the refusal is not as intended");
    snapshot(175);

    // rejected trade, which clears the dropped flag, then a write below it
    host_write(176, levels, 32'd50);
    drain();
    host_write_after(next(ACT_TRADE, SIDE_ASK, 1, 176, 32'd106, 32'd14), 176, written, 32'd49);
    if (g_quarantined[176] || g_seq[176] != 32'd49)
      fail("golden outcome of the write after a rejected trade is not as intended");
    snapshot(176);
    send(make(ACT_TRADE, SIDE_BID, 1, 176, 32'd990, 32'd101, 32'd50, 1'b1));
    drain();
    check_level(176, SIDE_BID, 1, 32'd980, 32'd102);
    snapshot(176);
    end_test("host write in the slot after a trade", mark);
  endtask

  // ==========================================================================
  // Random test against the golden book
  // ==========================================================================
  level_t      e_row [4][2][LEVELS];
  bit          random_done;
  logic [31:0] e_seq [4];

  function automatic int e_depth(int inst, int side);
    int n = 0;
    for (int j = 0; j < LEVELS; j++)
      if (occupied(e_row[inst][side][j]))
        n = j + 1;
    return n;
  endfunction

  // Bids stay below 5000 and asks above it, so valid records never cross.
  function automatic bit e_valid_record(int inst, output record_t r);
    int side, n, k, action;
    logic [31:0] low, high;
    level_t row [LEVELS];
    side   = $urandom_range(0, 1);
    n      = e_depth(inst, side);
    row    = e_row[inst][side];
    action = n == 0 ? 0 : $urandom_range(0, 3);
    k      = action == 0 ? $urandom_range(0, n < LEVELS ? n : LEVELS - 1) : $urandom_range(0, n - 1);
    r      = '0;

    // a trade fills the whole level about one time in three
    if (action == 3) begin
      r = make(ACT_TRADE, 1'(side), k, inst, row[k].price,
               $urandom_range(0, 2) == 0 ? row[k].size : 32'($urandom_range(1, int'(row[k].size))),
               e_seq[inst] + 32'd1, $urandom_range(0, 7) == 0);
      row[k].size -= r.size;
      if (row[k].size == 32'd0)
        remove_level(row, k);
      e_row[inst][side] = row;
      e_seq[inst]++;
      return 1'b1;
    end

    // open price interval between the neighbours
    if (side == int'(SIDE_BID)) begin
      high = k > 0 ? row[k-1].price : 32'd5000;
      if (action == 0)
        low = k < n ? row[k].price : 32'd0;
      else
        low = k + 1 < n ? row[k+1].price : 32'd0;
    end else begin
      low = k > 0 ? row[k-1].price : 32'd5000;
      if (action == 0)
        high = k < n ? row[k].price : 32'd10000;
      else
        high = k + 1 < n ? row[k+1].price : 32'd10000;
    end
    if (action != 2 && high - low < 32'd2)
      return 1'b0;

    r = make(2'(action), 1'(side), k, inst,
             action == 2 ? 32'd0 : low + 32'd1 + 32'($urandom_range(0, int'(high - low - 32'd2))),
             action == 2 ? 32'd0 : 32'($urandom_range(1, 999)),
             e_seq[inst] + 32'd1, $urandom_range(0, 7) == 0);

    case (action)
      0: begin
        for (int j = LEVELS - 1; j > k; j--)
          row[j] = row[j-1];
        row[k] = '{price: r.price, size: r.size};
      end
      1: row[k] = '{price: r.price, size: r.size};
      default:
        remove_level(row, k);
    endcase
    e_row[inst][side] = row;
    e_seq[inst]++;
    return 1'b1;
  endfunction

  // A trade on an empty side is an absent level. Otherwise it misses the
  // price of its level by one or takes one more than the level holds.
  function automatic void e_bad_trade(int inst, int side, int n, ref record_t r);
    int k = n == 0 ? 0 : $urandom_range(0, n - 1);
    r.action = ACT_TRADE;
    r.level  = 4'(k);
    r.price  = e_row[inst][side][k].price;
    r.size   = e_row[inst][side][k].size + 32'd1;
    if (n != 0 && $urandom_range(0, 1) == 0) begin
      r.price = r.price + ($urandom_range(0, 1) == 0 ? 32'd1 : -32'd1);
      r.size  = 32'($urandom_range(1, int'(e_row[inst][side][k].size)));
    end
  endfunction

  function automatic record_t e_bad_record(int inst);
    record_t r;
    int side  = $urandom_range(0, 1);
    int n     = e_depth(inst, side);
    int other = e_depth(inst, 1 - side);
    r = make(ACT_CHANGE, 1'(side), 0, inst, 32'd100, 32'd1, e_seq[inst] + 32'd1,
             $urandom_range(0, 3) == 0);
    case ($urandom_range(0, 5))
      0: r.iseq = e_seq[inst] + 32'd2;
      1: e_bad_trade(inst, side, n, r);
      2: begin
        r.action = $urandom_range(0, 1) == 0 ? ACT_NEW : ACT_TRADE;
        r.size   = 32'd0;
      end
      3:
        if (n < LEVELS) begin
          r.action = ACT_DELETE;
          r.level  = 4'(n);
        end else
          e_bad_trade(inst, side, n, r);
      4: begin
        r.action = ACT_NEW;
        r.level  = 4'(n < LEVELS - 1 ? n + 1 : 1);
        r.price  = n < LEVELS - 1 ? 32'd4000 : e_row[inst][side][0].price;
      end
      default:
        if (other > 0) begin
          r.action = ACT_NEW;
          r.level  = 4'd0;
          r.price  = side == int'(SIDE_BID)
                     ? e_row[inst][1][0].price + 32'($urandom_range(0, 100))
                     : e_row[inst][0][0].price - 32'($urandom_range(0, int'(e_row[inst][0][0].price) - 1));
        end else
          e_bad_trade(inst, side, n, r);
    endcase
    e_seq[inst] = r.iseq;
    return r;
  endfunction

  function automatic void e_levels(int inst, output level_t levels [32]);
    for (int i = 0; i < 32; i++)
      levels[i] = e_row[inst][i / LEVELS][i % LEVELS];
  endfunction

  task automatic test_random(int records);
    int mark;
    int inst;
    record_t r;
    level_t levels [32];
    begin_test("random against the golden book", mark);

    // fresh engine books at S, two of them close to the wrap
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < LEVELS; j++)
          e_row[i][s][j] = '0;
      e_seq[i] = i < 2 ? 32'hFFFF_FF00 + 32'(i * 64) : 32'd100 * 32'(i);
      e_levels(i, levels);
      host_write(80 + i, levels, e_seq[i]);
    end

    random_done = 1'b0;
    fork
      begin
        for (int n = 0; n < records; n++) begin
          inst = $urandom_range(0, 3);
          if (g_quarantined[80 + inst] && $urandom_range(0, 5) == 0) begin
            e_levels(inst, levels);
            if (g_dropped_valid[80 + inst] && $urandom_range(0, 2) == 0)
              host_write(80 + inst, levels, g_dropped[80 + inst] - 32'd1);
            host_write(80 + inst, levels, e_seq[inst]);
            // replays at or below S
            if ($urandom_range(0, 1) == 0)
              send(make(ACT_DELETE, SIDE_BID, 0, 80 + inst, 32'd0, 32'd0,
                        e_seq[inst] - 32'($urandom_range(0, 3)), 1'b1));
          end
          if ($urandom_range(0, 14) == 0)
            r = e_bad_record(inst);
          else if (!e_valid_record(inst, r))
            continue;
          r.instrument = 8'(80 + inst);
          send(r);
          if ($urandom_range(0, 9) == 0)
            repeat ($urandom_range(1, 24)) @(negedge clk);
        end
        random_done = 1'b1;
      end
      begin
        while (!random_done) begin
          repeat ($urandom_range(10, 300)) @(negedge clk);
          if (!random_done)
            snapshot(80 + $urandom_range(0, 4));
        end
      end
      begin
        while (!random_done) begin
          @(negedge clk);
          ev_ready = $urandom_range(0, 3) != 0;
        end
      end
    join
    ev_ready = 1'b1;
    drain();
    for (int i = 0; i < 4; i++)
      snapshot(80 + i);
    $display("  %0d accepted (%0d trades), %0d rejected, %0d dropped", g_accepted, g_trades,
             g_rejected, g_drops);
    end_test("random against the golden book", mark);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +only=NAME runs one test after the power-on start of day, for a planted
  // fault that an earlier test would stop first
  string only_test = "";

  function automatic bit chosen(string name);
    return only_test == "" || only_test == name;
  endfunction

  initial begin
    int records;
    string trace_name;
    records = 4000;
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("only=%s", only_test));
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace    = $fopen(trace_name, "w");
      trace_on = trace != 0;
      if (trace_on)
        $fdisplay(trace, "X");
    end
    // Reset rises just after time zero. A signal that starts at one gives no
    // edge in this simulator, so the flops would keep their random start
    // values until the first clock.
    #1ps core_rst = 1'b1;
    g_clear();
    g_last_cseq  = 64'd0;
    g_cseq_known = 1'b1;
    g_reset(1'b1);
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    while (dut.mode != 2'd1)
      @(negedge clk);
    drain();

    // the book starts quarantined after power-on; start of day opens it
    start_of_day();

    if (chosen("reasons"))                                test_reasons();
    if (chosen("first failing check gives the reason"))   test_reason_order();
    if (chosen("crossing against the previous slot"))     test_cross_after_opposite();
    if (chosen("encoder stall"))                          test_encoder_stall();
    if (chosen("same-instrument burst"))                  test_same_instrument_burst();
    if (chosen("full side then crossing order"))          test_full_side_cross();
    if (chosen("new beyond an empty level"))              test_beyond_empty();
    if (chosen("resync across the sequence wrap"))        test_resync_wrap();
    if (chosen("snapshot during a burst"))                test_snapshot_burst();
    if (chosen("record against a host write"))            test_record_against_host();
    if (chosen("forwarding across a reset"))              test_forward_reset();
    if (chosen("start of day"))                           test_start_of_day();
    if (chosen("start of day against a stopped encoder")) test_sod_stopped_encoder();
    if (chosen("forwarding only from the slot before"))   test_forward_slot_before();
    if (chosen("host write of full rows"))                test_host_full();
    if (chosen("host write of partial rows"))             test_host_partial();
    if (chosen("trade fills"))                            test_trade_fills();
    if (chosen("trade forwarding"))                       test_trade_forwarding();
    if (chosen("trade rejects"))                          test_trade_rejects();
    if (chosen("trades in quarantine and resync"))        test_trade_quarantine();
    if (chosen("trade counter"))                          test_trade_counter();
    if (chosen("snapshot in the slot after a trade"))     test_snapshot_after_trade();
    if (chosen("host write in the slot after a trade"))   test_host_after_trade();
    if (chosen("random against the golden book"))         test_random(records);
    if (chosen("channel reset mid-traffic"))              test_reset(1'b0);
    if (chosen("core reset mid-traffic"))                 test_reset(1'b1);

    // errors at power-on or between two tests
    if (errors != test_errors) begin
      failed++;
      $display("  outside the tests FAILED");
    end

    $display("checked %0d events, %0d reject entries, %0d snapshots, %0d host replies",
             events_checked, rejects_checked, snaps_checked, done_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
