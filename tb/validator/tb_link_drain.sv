// ============================================================================
// tb_link_drain.sv : link drain behind a validator holding a record
// ============================================================================

`timescale 1ps / 1ps

module tb_link_drain;
  import mdp_pkg::*;
  import link_pkg::*;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================
  logic         core_clk       = 1'b0;
  logic         core_rst       = 1'b1;
  logic         chan_rst       = 1'b0;
  logic         link_reset_req = 1'b1;
  logic         link_clock_ok  = 1'b0;
  logic         pin_clk        = 1'b0;
  logic [3:0]   pin_data       = 4'd0;
  logic         pin_back;
  logic         word_clk;
  link_status_t status;

  always #5556 core_clk = ~core_clk;

  // ==========================================================================
  // Link receiver and validator
  // ==========================================================================
  logic    rec_valid;
  logic    rec_ready;
  record_t rec;
  logic    ev_valid;
  logic    ev_ready = 1'b1;
  event_t  ev;
  logic    rej_valid;
  reject_t rej;
  logic    sod_req = 1'b0;
  logic    sod_busy;
  logic    snap_req_ready;
  logic    snap_done;
  logic [31:0] snap_iseq;
  logic [63:0] snap_cseq;
  logic [3:0]  snap_status;
  level_t      snap_level;
  logic        hw_req_ready;
  logic        hw_done;
  logic        hw_accepted;
  logic [31:0] hw_highest_dropped;
  logic        hw_dropped_valid;
  logic [31:0] cnt_accepted;
  logic [31:0] cnt_rejected;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_trades;

  link_rx #(.CHANNEL(1)) link (
    .pin_clk        (pin_clk),
    .pin_data       (pin_data),
    .pin_back       (pin_back),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .chan_rst       (chan_rst),
    .link_reset_req (link_reset_req),
    .link_clock_ok  (link_clock_ok),
    .word_clk       (word_clk),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec            (rec),
    .status         (status)
  );

  validator #(.CHANNEL(1)) book (
    .clk                (core_clk),
    .core_rst           (core_rst),
    .chan_rst           (chan_rst),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec                (rec),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev                 (ev),
    .rej_valid          (rej_valid),
    .rej                (rej),
    .snap_req_valid     (1'b0),
    .snap_req_ready     (snap_req_ready),
    .snap_instrument    (8'd0),
    .snap_done          (snap_done),
    .snap_iseq          (snap_iseq),
    .snap_cseq          (snap_cseq),
    .snap_status        (snap_status),
    .snap_read_index    (5'd0),
    .snap_level         (snap_level),
    .hw_stage_we        (1'b0),
    .hw_stage_index     (5'd0),
    .hw_stage_level     ('0),
    .hw_req_valid       (1'b0),
    .hw_req_ready       (hw_req_ready),
    .hw_instrument      (8'd0),
    .hw_seq             (32'd0),
    .hw_done            (hw_done),
    .hw_accepted        (hw_accepted),
    .hw_highest_dropped (hw_highest_dropped),
    .hw_dropped_valid   (hw_dropped_valid),
    .sod_req            (sod_req),
    .sod_busy           (sod_busy),
    .cnt_accepted       (cnt_accepted),
    .cnt_rejected       (cnt_rejected),
    .cnt_dropped        (cnt_dropped),
    .cnt_trades         (cnt_trades)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed;
  int failed;
  int errors;

  task automatic error(input string text);
    errors++;
    if (errors <= 40) $display("  error at %0t ps: %s", $time, text);
  endtask

  task automatic check(input bit good, input string text);
    if (!good) error(text);
  endtask

  task automatic result(input string name, input int start_errors);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  // ==========================================================================
  // Record content
  // ==========================================================================
  // Channel sequence s goes to instrument (s - 1) mod 64 at instrument
  // sequence (s - 1) / 64 + 1, as a new at bid level 1 the first time and a
  // change of that level after. The validator accepts every record exactly
  // when each is delivered once and in order, and rejects the next record
  // of an instrument with reason 5 after a lost or repeated one.
  function automatic record_t expected_record(input longint unsigned seq);
    record_t r;
    longint unsigned round;
    round        = (seq - 1) / 64;
    r.action     = round == 0 ? ACT_NEW : ACT_CHANGE;
    r.side       = SIDE_BID;
    r.eom        = 1'b1;
    r.level      = 4'd0;
    r.instrument = 8'((seq - 1) % 64);
    r.price      = 32'd1000 + 32'((seq - 1) % 64);
    r.size       = 32'(round + 1);
    r.iseq       = 32'(round + 1);
    r.cseq       = seq;
    return r;
  endfunction

  // ==========================================================================
  // Link engine
  // ==========================================================================
  // The engine, lanes and back-channel receiver are those of the link unit
  // testbench, with every knob off, no lane delay and no clock drift.
  localparam int WINDOW = 127;   // credit in every message

  `include "link_engine.svh"

  // ==========================================================================
  // Scoreboard at the validator's record input
  // ==========================================================================
  longint unsigned delivered_last;
  longint          delivered;
  int              order_errors;
  int              events;
  int              updates;

  always @(posedge core_clk) begin
    if (rec_valid && rec_ready) begin
      if (rec !== expected_record(rec.cseq) || rec.cseq != delivered_last + 1) begin
        order_errors++;
        if (order_errors <= 5)
          $display("  record %0d delivered after %0d", rec.cseq, delivered_last);
      end
      delivered_last = rec.cseq;
      delivered++;
    end
    if (ev_valid && ev_ready) begin
      events++;
      if (ev.kind == 2'd0) updates++;
    end
  end

  // ==========================================================================
  // Record FIFO watch
  // ==========================================================================
  // Every committed slot is logged from the FIFO RAM with its kind, its
  // epoch (markers) and its channel sequence. overflows counts records that
  // find the FIFO full inside an epoch of the word side.
  logic [7:0]      watch_count;
  int              slot_kind [$];
  logic [7:0]      slot_epoch [$];
  longint unsigned slot_seq [$];
  int              overflows;
  longint          overflow_slot;
  bit              log_slots;

  always @(posedge word_clk) begin
    if (link.frame.evaluate && link.frame.mode == 2'd3 && link.frame.type_record && !link.frame.space) begin
      overflows++;
      overflow_slot = slot_kind.size();
    end
    while (watch_count != link.frame.write_count) begin
      if (log_slots) begin
        slot_kind.push_back(int'(link.fifo.memory[{watch_count[6:0], 3'd0}][35:32]));
        slot_epoch.push_back(link.fifo.memory[{watch_count[6:0], 3'd1}][7:0]);
        slot_seq.push_back({link.fifo.memory[{watch_count[6:0], 3'd4}][31:0],
                            link.fifo.memory[{watch_count[6:0], 3'd5}][31:0]});
      end
      watch_count = watch_count + 8'd1;
    end
  end

  // bundles loaded by the core, in order
  logic [7:0]      load_epoch [$];
  logic [7:0]      load_kind [$];
  longint unsigned load_ack [$];
  logic            ack_last;

  always @(posedge core_clk) begin
    if (link.core.bundle_ack && !ack_last) begin
      load_epoch.push_back(link.core.bundle.epoch);
      load_kind.push_back(link.core.bundle.kind);
      load_ack.push_back(link.core.bundle.acknowledged);
    end
    ack_last = link.core.bundle_ack;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_delivered(input longint unsigned seq, input int limit_us, input string what);
    realtime deadline;
    deadline = $realtime + real'(limit_us) * 1.0e6;
    while (delivered_last < seq && $realtime < deadline) #10000;
    if (delivered_last < seq)
      error($sformatf("%s: record %0d not delivered within %0d us (last %0d)", what, seq, limit_us,
                      delivered_last));
  endtask

  task automatic wait_core(input logic [7:0] epoch, input int limit_us, input string what);
    realtime deadline;
    deadline = $realtime + real'(limit_us) * 1.0e6;
    while (!(link.core.state == 2'd1 && link.core.epoch == epoch) && $realtime < deadline)
      @(posedge core_clk);
    if (!(link.core.state == 2'd1 && link.core.epoch == epoch))
      error($sformatf("%s: epoch %0d never requested", what, epoch));
  endtask

  function automatic int find_load(input logic [7:0] epoch);
    foreach (load_epoch[i]) if (load_epoch[i] == epoch) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Drain behind the held record
  // ==========================================================================
  // The validator's event output is stopped and records are sent one at a
  // time until the validator leaves one at the link, so the FIFO is empty
  // and the link holds record N. The epoch is then closed, either by a lost
  // clock reported by the clock monitor while the word clock runs on, or by
  // a word-domain reset followed by a marker timeout, because the engine
  // trains past the 91 us timeout and lets its marker go only after the core
  // has loaded the next resume. In both cases the drain finds the FIFO empty
  // and the core loads its resume, while the records of the epoch that it
  // has just given up arrive. The core reads one of them and leaves the rest
  // in the FIFO, so a record of the new epoch finds the FIFO full. The
  // validator takes record N again only after that.
  task automatic held_drain(input bit late_marker, input string name);
    int              start_errors;
    link_status_t    status_before;
    int              updates_before;
    longint          delivered_before;
    longint unsigned held;
    longint unsigned hold_first;
    logic [7:0]      closed_epoch;
    logic [7:0]      new_epoch;
    logic [7:0]      further_epoch;
    logic [7:0]      read_at_drain;
    int              read_since_drain;
    realtime         deadline;
    int              marker_index;
    int              old_slots;
    int              new_records;
    bit              consecutive;
    int              further_load;
    int              new_load;
    int              overflows_before;
    longint unsigned last_seq;

    start_errors = errors;
    engine_stop  = engine_stop + 20;
    wait_delivered(engine_stop, 100, {name, ": lead-in"});
    #1000000;
    status_before    = status;
    overflows_before = overflows;
    updates_before   = updates;
    delivered_before = delivered;

    // validator held with record N at the link and the FIFO empty
    @(negedge core_clk) ev_ready = 1'b0;
    held       = 0;
    hold_first = engine_stop + 1;
    while (held == 0 && errors == start_errors) begin
      engine_stop = engine_stop + 1;
      deadline    = $realtime + 3.0e6;
      while (delivered_last < engine_stop && $realtime < deadline) @(posedge core_clk);
      if (delivered_last < engine_stop) begin
        if (rec_valid && rec.cseq == engine_stop) held = engine_stop;
        else error({name, ": record neither taken nor held"});
      end
      if (engine_stop > delivered_last + 64) error({name, ": validator never held a record"});
    end
    #1000000;
    check(rec_valid && rec.cseq == held, {name, ": record not held at the validator"});
    check(link.frame.write_count == link.core.read_count && !link.core.slot_ready,
          {name, ": FIFO not empty behind the held record"});
    $display("  %s: validator took %0d records with its event output stopped, record %0d held",
             name, held - hold_first, held);

    // close the epoch
    closed_epoch = status.epoch;
    slot_kind.delete();
    slot_epoch.delete();
    slot_seq.delete();
    load_epoch.delete();
    load_kind.delete();
    load_ack.delete();
    if (!late_marker) begin
      new_epoch = closed_epoch + 8'd1;
      @(negedge core_clk) link_clock_ok = 1'b0;
      repeat (4) @(negedge core_clk);
      link_clock_ok = 1'b1;
      wait_core(new_epoch, 10, name);
    end else begin
      marker_hold = 1'b1;
      link_reset_req = 1'b1;
      #30000;
      engine_stop = held + 400;
      link_reset_req = 1'b0;
      wait_core(closed_epoch + 8'd1, 10, name);
      deadline = $realtime + 20.0e6;
      while (!(engine_acted && engine_epoch == closed_epoch + 8'd1) && $realtime < deadline)
        @(posedge core_clk);
      check(engine_epoch == closed_epoch + 8'd1, {name, ": engine never acted on the resume"});
      new_epoch = closed_epoch + 8'd2;
      wait_core(new_epoch, 120, name);
    end

    // The drain found the FIFO empty. The records of the abandoned epoch
    // now come, from the engine released here.
    read_at_drain = link.core.read_count;
    log_slots     = 1'b1;
    engine_stop   = held + 400;
    marker_hold   = 1'b0;

    // engine at its limit in the new epoch, one record found the FIFO full
    deadline = $realtime + 60.0e6;
    while (!(engine_epoch == new_epoch && engine_limit_valid && engine_next > engine_limit &&
             overflows > overflows_before) && $realtime < deadline)
      @(posedge word_clk);
    #3000000;
    read_since_drain = int'(8'(link.core.read_count - read_at_drain));
    check(rec_valid && rec.cseq == held, {name, ": held record no longer offered"});
    check(read_since_drain == 1, $sformatf("%s: core read %0d slots behind the held record, rule 1", name,
                                           read_since_drain));
    check(overflows == overflows_before + 1, $sformatf("%s: %0d records found the FIFO full, expected 1",
                                                       name, overflows - overflows_before));
    check(engine_limit == held + 64'(CREDIT), $sformatf("%s: engine limit %0d, rule %0d", name, engine_limit,
                                                        held + 64'(CREDIT)));

    // Slots committed after the drain: those of the abandoned epoch up to
    // the fault token that the new training makes, then the new marker and
    // its records up to the one that found the FIFO full.
    marker_index = -1;
    foreach (slot_kind[i])
      if (marker_index < 0 && slot_kind[i] == 1 && slot_epoch[i] == new_epoch) marker_index = i;
    old_slots   = marker_index;
    new_records = int'(overflow_slot) - marker_index - 1;
    consecutive = marker_index >= 0;
    for (int i = marker_index + 1; marker_index >= 0 && i < overflow_slot; i++)
      if (slot_kind[i] != 0 || slot_seq[i] != held + 64'(i - marker_index)) consecutive = 1'b0;
    $display("  %s: %0d slots of the abandoned epoch after the drain (%0d records), marker of epoch %0d and records %0d to %0d in the FIFO, record %0d found it full",
             name, old_slots, old_slots - 1 - (late_marker ? 1 : 0), new_epoch, held + 1,
             held + 64'(new_records), held + 64'(new_records) + 1);
    check(marker_index >= 0, {name, ": no marker of the new epoch committed"});
    check(consecutive, {name, ": new epoch's records in the FIFO not the records after the held one"});
    check(old_slots + 1 + new_records - read_since_drain == 128,
          $sformatf("%s: %0d slots unread when a record found the FIFO full", name,
                    old_slots + 1 + new_records - read_since_drain));

    // release, every record once
    @(negedge core_clk) ev_ready = 1'b1;
    wait_delivered(held + 400, 400, {name, ": after the release"});
    #2000000;

    // The new epoch took records up to the last one before the full FIFO,
    // and exactly one further epoch resumed after it.
    further_epoch = new_epoch + 8'd1;
    new_load      = find_load(new_epoch);
    further_load  = find_load(further_epoch);
    last_seq      = held + 64'(new_records);
    check(new_load >= 0 && load_kind[new_load] == BACK_RESUME && load_ack[new_load] == held,
          $sformatf("%s: resume of epoch %0d acknowledged %0d, rule %0d (the held record)", name, new_epoch,
                    new_load >= 0 ? load_ack[new_load] : 0, held));
    check(further_load >= 0 && load_kind[further_load] == BACK_RESUME && load_ack[further_load] == last_seq,
          $sformatf("%s: resume of epoch %0d acknowledged %0d, rule %0d", name, further_epoch,
                    further_load >= 0 ? load_ack[further_load] : 0, last_seq));
    check(epoch_start_seq[further_epoch] == last_seq + 1,
          $sformatf("%s: engine resumed epoch %0d at %0d, rule %0d", name, further_epoch,
                    epoch_start_seq[further_epoch], last_seq + 1));
    check(status.epoch == further_epoch && status.open, $sformatf("%s: link in epoch %0d, open %0b", name,
                                                                  status.epoch, status.open));
    check(int'(status.epochs - status_before.epochs) == (late_marker ? 3 : 2),
          $sformatf("%s: %0d epochs started, rule %0d", name, status.epochs - status_before.epochs, late_marker ? 3 : 2));
    check(status.framing_faults - status_before.framing_faults == 1,
          $sformatf("%s: %0d framing faults, rule 1", name, status.framing_faults - status_before.framing_faults));
    check(status.clock_losses - status_before.clock_losses == (late_marker ? 0 : 1),
          $sformatf("%s: %0d clock losses", name, status.clock_losses - status_before.clock_losses));
    check(status.marker_timeouts - status_before.marker_timeouts == (late_marker ? 1 : 0),
          $sformatf("%s: %0d marker timeouts", name, status.marker_timeouts - status_before.marker_timeouts));
    check(status.sequence_faults == status_before.sequence_faults && status.crc_faults == status_before.crc_faults,
          {name, ": sequence or CRC fault counted"});
    check(longint'(updates - updates_before) == delivered - delivered_before,
          $sformatf("%s: %0d update events for %0d records", name, updates - updates_before,
                    delivered - delivered_before));
    $display("  %s: epochs %0d to %0d, resumes acknowledged %0d (epoch %0d) and %0d (epoch %0d), framing faults +%0d",
             name, closed_epoch, further_epoch, new_load >= 0 ? load_ack[new_load] : 0, new_epoch,
             further_load >= 0 ? load_ack[further_load] : 0, further_epoch,
             status.framing_faults - status_before.framing_faults);
    log_slots = 1'b0;
    result(name, start_errors);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int start_errors;
    engine_next      = 64'd1;
    engine_stop      = 64'd0;
    engine_first     = 1'b1;
    engine_frame_pos = 8;
    drift_hold       = 1'b1;

    // power-on, sweep, start of day, then the link
    start_errors = errors;
    #100000;
    @(negedge core_clk) core_rst = 1'b0;
    repeat (400) @(negedge core_clk);
    sod_req = 1'b1;
    @(negedge core_clk) sod_req = 1'b0;
    while (sod_busy) @(negedge core_clk);
    link_reset_req = 1'b0;
    link_clock_ok  = 1'b1;
    engine_stop    = 64'd300;
    wait_delivered(engine_stop, 200, "power-on");
    result("power_on_rejoin", start_errors);

    held_drain(1'b0, "held_record_clock_loss");
    held_drain(1'b1, "held_record_marker_timeout");

    // every record once, each accepted by the validator
    start_errors = errors;
    #2000000;
    check(order_errors == 0, $sformatf("%0d records out of order, lost or repeated", order_errors));
    check(delivered == longint'(engine_stop) && delivered_last == engine_stop,
          $sformatf("%0d records delivered, last %0d, engine sent up to %0d", delivered, delivered_last,
                    engine_stop));
    check(cnt_accepted == 32'(delivered) && cnt_rejected == 0 && cnt_dropped == 0,
          $sformatf("validator accepted %0d, rejected %0d, dropped %0d", cnt_accepted, cnt_rejected,
                    cnt_dropped));
    check(credit_errors == 0, $sformatf("%0d messages with a credit other than 127", credit_errors));
    $display("  %0d records delivered once each, %0d accepted by the validator, %0d events",
             delivered, cnt_accepted, events);
    result("every_record_once", start_errors);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000_000;
    $display("FAIL watchdog at %0t ps", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
