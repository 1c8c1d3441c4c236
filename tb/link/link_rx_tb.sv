// ============================================================================
// link_rx_tb.sv : link receiver unit testbench
// ============================================================================

`timescale 1ps / 1ps

module link_rx_tb;
  import mdp_pkg::*;

  // ==========================================================================
  // Clocks and pins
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
  logic         rec_valid;
  logic         rec_ready      = 1'b1;
  record_t      rec;
  link_status_t status;

  always #5556 core_clk = ~core_clk;

  link_rx #(.CHANNEL(0)) dut (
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

  // ==========================================================================
  // Credit rule
  // ==========================================================================
  // Every message carries a credit of 127. Behind a held validator the
  // acknowledged record waits at the validator and the next one in the
  // core's slot register, so 126 records stay in the FIFO.
  localparam int  WINDOW    = 127;
  localparam int  HELD_FILL = WINDOW - 1;

  // A slot committed before the resume was loaded and read after it is seen
  // as read by the write side within 162.2 ns of the load, and the budget
  // gives the same figure from the commit with 6.67 ns of routing on the
  // write count. The synchronizer model takes a late bit a whole core cycle
  // late instead, so 4.44 ns more is allowed from the commit.
  localparam real LATE_READ_LOAD   = 162.2e3;
  localparam real LATE_READ_COMMIT = 166.7e3;

  // A marker on the link when the next rejoin is loaded is seen as read
  // within 368.9 ns of the load, with the same 4.44 ns allowed for the
  // synchronizer model.
  localparam real FLIGHT_READ_LOAD = 373.3e3;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed;
  int failed;
  int errors;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("  error at %0t ps: %s", $time, text);
  endtask

  task automatic result(input string name, input int start_errors);
    $display("  epoch %0d, epochs %0d, faults crc %0d framing %0d sequence %0d clock %0d timeout %0d",
             status.epoch, status.epochs, status.crc_faults, status.framing_faults,
             status.sequence_faults, status.clock_losses, status.marker_timeouts);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  // ==========================================================================
  // Record content, a function of the channel sequence
  // ==========================================================================
  function automatic logic [31:0] mix(input longint unsigned seq, input int k);
    logic [63:0] x;
    x = seq * 64'h9E37_79B9_7F4A_7C15 + 64'(k) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 31);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 29);
    return x[31:0];
  endfunction

  function automatic record_t expected_record(input longint unsigned seq);
    record_t r;
    r.action     = 2'(mix(seq, 1) % 3);
    r.side       = mix(seq, 2)[0];
    r.eom        = mix(seq, 3) % 6 == 0;
    r.level      = mix(seq, 4)[3:0];
    r.instrument = mix(seq, 5)[7:0];
    r.price      = mix(seq, 6);
    r.size       = mix(seq, 7);
    r.iseq       = mix(seq, 8);
    r.cseq       = seq;
    return r;
  endfunction

  // engine, lanes and back channel, shared with the link drain testbench
  `include "link_engine.svh"

  // ==========================================================================
  // Credit headroom
  // ==========================================================================
  // smallest credit left while records were waiting, for the burst figure
  longint headroom_min;
  bit     headroom_watch;

  always @(posedge pin_clk)
    if (headroom_watch && engine_acted && engine_limit_valid && engine_next <= engine_stop &&
        longint'(engine_limit - engine_next) < headroom_min)
      headroom_min = longint'(engine_limit - engine_next);

  // ==========================================================================
  // Validator model and scoreboard
  // ==========================================================================
  longint          cycle;
  longint          last_delivery_cycle;
  longint unsigned delivered_last;
  bit              delivered_any;
  bit              rejoin_expected;
  longint          delivered;
  realtime         delivery_time;
  bit              throttle;

  always @(negedge core_clk)
    if (throttle) rec_ready <= $urandom_range(3) == 0;

  always @(posedge core_clk) begin
    cycle++;
    if (rec_valid && rec_ready) begin
      if (delivered_any && cycle - last_delivery_cycle < 8)
        error($sformatf("records %0d cycles apart", cycle - last_delivery_cycle));
      if (rec !== expected_record(rec.cseq))
        error($sformatf("record %0d content differs", rec.cseq));
      if (rejoin_expected) begin
        if (delivered_any && rec.cseq <= delivered_last)
          error($sformatf("record %0d repeated after a rejoin", rec.cseq));
        if (rec.cseq != engine_rejoin_seq)
          error($sformatf("rejoin started at %0d, marker said %0d", rec.cseq, engine_rejoin_seq));
        rejoin_expected = 1'b0;
      end else if (delivered_any && rec.cseq != delivered_last + 1) begin
        error($sformatf("record %0d after %0d", rec.cseq, delivered_last));
      end
      delivered_last      = rec.cseq;
      delivered_any       = 1'b1;
      last_delivery_cycle = cycle;
      delivered++;
      delivery_time = $realtime;
    end
  end

  // ==========================================================================
  // Crossing assertions, every cycle
  // ==========================================================================
  // The synchronized slot count never passes the written count, and the
  // word side never sees more slots read than the core has read.
  int  crossing_errors;
  int  overflow_errors;

  always @(posedge core_clk) begin
    automatic logic [7:0] ahead_write = dut.frame.write_count - dut.core.written;
    automatic logic [7:0] ahead_read  = dut.core.read_count - dut.frame.read_count;
    if (ahead_write > 8'd128 || ahead_read > 8'd128) begin
      crossing_errors++;
      if (crossing_errors <= 5)
        $display("  crossing error at %0t ps: written %0d seen %0d, read %0d seen %0d", $time,
                 dut.frame.write_count, dut.core.written, dut.core.read_count, dut.frame.read_count);
    end
    if (dut.core.issue && dut.core.read_beat == 3'd0 &&
        dut.core.read_count == dut.frame.write_count && !core_rst && !chan_rst) begin
      crossing_errors++;
      if (crossing_errors <= 5) $display("  crossing error at %0t ps: unwritten slot read", $time);
    end
  end

  always @(posedge word_clk)
    if (dut.frame.evaluate && dut.frame.mode == 2'd3 && dut.frame.type_record && !dut.frame.space)
      overflow_errors++;

  // word-clock cycles in which a fault token waits for a slot
  int token_waits;

  always @(posedge word_clk)
    if (dut.frame.fault_pending && dut.frame.full) token_waits++;

  // FIFO occupancy as the write side sees it
  function automatic int write_occupancy();
    return int'(8'(dut.frame.write_count - dut.frame.read_count));
  endfunction

  // true FIFO occupancy and its peak
  function automatic int true_occupancy();
    return int'(8'(dut.frame.write_count - dut.core.read_count));
  endfunction

  bit fill_watch;
  int fill_peak;

  always @(posedge word_clk)
    if (fill_watch && true_occupancy() > fill_peak) fill_peak = true_occupancy();

  // Word-domain reset in the cycle after a record and then a fault token
  // commit. The reset request is asynchronous, so it lands in that cycle.
  bit      commit_reset_armed;
  int      commit_records;
  int      commit_reset_seen;

  always @(posedge word_clk)
    if (commit_reset_armed && dut.frame.commit) begin
      if (!dut.frame.fault_writing) begin
        commit_records++;
      end else if (commit_records > 0) begin
        commit_reset_armed = 1'b0;
        #1;
        disturbed         = $realtime;
        commit_reset_seen = int'(dut.core.written);
        link_reset_req    = 1'b1;
      end
    end

  // ==========================================================================
  // Straggler watch
  // ==========================================================================
  // Samples are taken before the edge, so the drain is the edge at which the
  // core leaves the closed state, the load is the edge before the acknowledge
  // is first seen high, and a count that moved did so at the edge before it
  // is first seen, on either side.
  bit          straggler_armed;
  logic [7:0]  straggler_count;
  bit          drain_seen;
  longint      drain_cycle;
  logic [7:0]  drain_written;
  logic [7:0]  drain_epoch;
  bit          load_seen;
  longint      load_cycle;
  realtime     load_time;
  link_pkg::link_bundle_t load_bundle;
  bit          read_seen;
  longint      read_cycle;
  bit          read_seen_word;
  realtime     read_seen_word_time;
  bit          marker_written;
  realtime     marker_written_time;
  longint      core_cycle;
  realtime     core_edge_time;
  realtime     core_edge_before;
  realtime     word_edge_time;
  realtime     word_edge_before;
  logic        ack_last;

  task automatic arm_straggler_watch();
    straggler_count = dut.frame.write_count;
    drain_seen      = 1'b0;
    load_seen       = 1'b0;
    read_seen       = 1'b0;
    read_seen_word  = 1'b0;
    marker_written  = 1'b0;
    straggler_armed = 1'b1;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_before = core_edge_time;
    core_edge_time   = $realtime;
    if (straggler_armed) begin
      if (!drain_seen && dut.core.next_epoch) begin
        drain_seen    = 1'b1;
        drain_cycle   = core_cycle;
        drain_written = dut.core.written;
        drain_epoch   = dut.core.epoch + 8'd1;
      end
      if (drain_seen && !load_seen && dut.core.bundle_ack && !ack_last && core_cycle - 1 > drain_cycle) begin
        load_seen   = 1'b1;
        load_cycle  = core_cycle - 1;
        load_time   = core_edge_before;
        load_bundle = dut.core.bundle;
      end
      if (!read_seen && dut.core.read_count == straggler_count) begin
        read_seen  = 1'b1;
        read_cycle = core_cycle - 1;
      end
    end
    ack_last = dut.core.bundle_ack;
  end

  always @(posedge word_clk) begin
    word_edge_before = word_edge_time;
    word_edge_time   = $realtime;
    if (straggler_armed) begin
      if (!read_seen_word && dut.frame.read_count == straggler_count) begin
        read_seen_word      = 1'b1;
        read_seen_word_time = word_edge_before;
      end
      if (!marker_written && dut.frame.write_count != straggler_count) begin
        marker_written      = 1'b1;
        marker_written_time = word_edge_before;
      end
    end
  end

  // ==========================================================================
  // Marker in flight watch
  // ==========================================================================
  // The old marker is the marker slot of the abandoned epoch and the new
  // marker that of the next epoch. The load is that of the next epoch's
  // bundle. Times are edges, taken as in the straggler watch above.
  bit          flight_armed;
  logic [7:0]  flight_old_epoch;
  logic [7:0]  flight_new_epoch;
  logic [7:0]  flight_count;
  logic [7:0]  flight_old_index;
  bit          flight_load_seen;
  realtime     flight_load_time;
  bit          flight_old_seen;
  realtime     flight_old_commit;
  bit          flight_read_seen;
  realtime     flight_read_time;
  bit          flight_new_seen;
  realtime     flight_new_commit;
  realtime     flight_core_edge;
  realtime     flight_core_before;
  realtime     flight_word_edge;
  realtime     flight_word_before;
  logic        flight_ack_last;

  task automatic arm_flight_watch(input logic [7:0] old_epoch);
    flight_old_epoch = old_epoch;
    flight_new_epoch = old_epoch + 8'd1;
    flight_count     = dut.frame.write_count;
    flight_load_seen = 1'b0;
    flight_old_seen  = 1'b0;
    flight_read_seen = 1'b0;
    flight_new_seen  = 1'b0;
    flight_armed     = 1'b1;
  endtask

  always @(posedge core_clk) begin
    flight_core_before = flight_core_edge;
    flight_core_edge   = $realtime;
    if (flight_armed && !flight_load_seen && dut.core.bundle_ack && !flight_ack_last &&
        dut.core.bundle.epoch == flight_new_epoch) begin
      flight_load_seen = 1'b1;
      flight_load_time = flight_core_before;
    end
    flight_ack_last = dut.core.bundle_ack;
  end

  always @(posedge word_clk) begin
    flight_word_before = flight_word_edge;
    flight_word_edge   = $realtime;
    if (flight_armed && dut.frame.write_count != flight_count) begin
      automatic logic [3:0] kind  = dut.fifo.memory[{flight_count[6:0], 3'd0}][35:32];
      automatic logic [7:0] epoch = dut.fifo.memory[{flight_count[6:0], 3'd1}][7:0];
      if (kind == SLOT_MARKER && !flight_old_seen && epoch == flight_old_epoch) begin
        flight_old_seen   = 1'b1;
        flight_old_index  = flight_count;
        flight_old_commit = flight_word_before;
      end
      if (kind == SLOT_MARKER && !flight_new_seen && epoch == flight_new_epoch) begin
        flight_new_seen   = 1'b1;
        flight_new_commit = flight_word_before;
      end
      flight_count = flight_count + 8'd1;
    end
    if (flight_armed && flight_old_seen && !flight_read_seen &&
        8'(dut.frame.read_count - flight_old_index) inside {[8'd1 : 8'd128]}) begin
      flight_read_seen = 1'b1;
      flight_read_time = flight_word_before;
    end
  end

  // ==========================================================================
  // Back-channel freshness after a word-domain reset
  // ==========================================================================
  bit         watch_fresh;
  logic [7:0] fresh_after;
  int         stale_messages;
  int         fresh_messages;

  always @(posedge word_clk)
    if (watch_fresh && dut.back.load) begin
      if (dut.back.held.id == fresh_after) stale_messages++;
      else                                 fresh_messages++;
      watch_fresh = 1'b0;
    end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_delivered(input longint unsigned seq, input int limit_us, input string what);
    realtime deadline;
    deadline = $realtime + real'(limit_us) * 1.0e6;
    while (!(delivered_any && delivered_last >= seq) && $realtime < deadline) #10000;
    if (!(delivered_any && delivered_last >= seq))
      error($sformatf("%s: record %0d not delivered within %0d us (last %0d)", what, seq,
                      limit_us, delivered_last));
  endtask

  task automatic run_records(input int count, input int limit_us, input string what);
    engine_stop = engine_stop + 64'(count);
    wait_delivered(engine_stop, limit_us, what);
  endtask

  task automatic stop_clock(input int stopped_ns);
    disturbed     = $realtime + real'(stopped_ns) * 1.0e3 + 1.0e6;
    clock_stopped = 1'b1;
    #300000;
    link_clock_ok  = 1'b0;
    link_reset_req = 1'b1;
    #(stopped_ns * 1000);
    clock_stopped = 1'b0;
    #500000;
    link_reset_req = 1'b0;
    #200000;
    link_clock_ok  = 1'b1;
  endtask

  task automatic randomize_lanes();
    int common;
    common = int'($urandom_range(4));
    for (int l = 0; l < 4; l++) lane_delay[l] = common + int'($urandom_range(3));
  endtask

  // engine ignores its credit until a record finds the FIFO full
  task automatic overrun_fifo(input int overflow_before);
    bit      full_seen;
    realtime deadline;
    ignore_credit = 1'b1;
    full_seen     = 1'b0;
    deadline      = $realtime + 100.0e6;
    while (!(full_seen && overflow_errors > overflow_before) && $realtime < deadline) begin
      @(posedge word_clk);
      if (dut.frame.full) full_seen = 1'b1;
    end
    ignore_credit = 1'b0;
    if (!full_seen) error("FIFO never full behind the closed core");
    if (overflow_errors == overflow_before) error("no record found the FIFO full");
  endtask

  task automatic pulse_word_reset(input int length_ns);
    disturbed      = $realtime;
    link_reset_req = 1'b1;
    #(length_ns * 1000);
    link_reset_req = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int         start_errors;
  int         count_before;
  int         slipped;
  logic [7:0] epoch_before;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("link_rx_tb.vcd");
      $dumpvars(0, link_rx_tb);
    end
    // tests whose checks run on every cycle from here to the end
    $display("EVERY crossing_counts_every_cycle");
    $display("EVERY back_channel_and_credit");

    engine_next      = 64'd100000;
    engine_stop      = engine_next - 1;
    engine_first     = 1'b1;
    engine_frame_pos = 8;
    throttle         = 1'b0;
    randomize_lanes();

    // check value of the CRC
    begin
      logic [31:0] crc;
      string       text;
      start_errors = errors;
      text = "123456789";
      crc  = '1;
      for (int i = 0; i < 9; i++) crc = crc32c_byte(crc, text[i]);
      if (~crc != 32'hE306_9283) error($sformatf("CRC-32C check value %08h", ~crc));
      result("crc32c_check_value", start_errors);
    end

    // power-on into a running engine
    start_errors = errors;
    #100000;
    @(negedge core_clk) core_rst = 1'b0;
    #400000;
    link_reset_req = 1'b0;
    link_clock_ok  = 1'b1;
    rejoin_expected = 1'b1;
    $display("  lanes delayed by %0d %0d %0d %0d bit times", lane_delay[0], lane_delay[1],
             lane_delay[2], lane_delay[3]);
    run_records(200, 200, "power-on");
    if (!status.open || !status.trained || status.rejoin) error("status after training");
    result("training_power_on", start_errors);

    // training with random slip and skew, retrained by a word-domain reset
    for (int i = 0; i < 6; i++) begin
      start_errors = errors;
      randomize_lanes();
      $display("  lanes delayed by %0d %0d %0d %0d bit times", lane_delay[0], lane_delay[1],
               lane_delay[2], lane_delay[3]);
      pulse_word_reset(40);
      run_records(100, 200, "retrain");
      result($sformatf("training_random_skew_%0d", i), start_errors);
    end

    // Full-rate burst longer than the FIFO, credit loop closed. The
    // forwarded clock is held at 300.12 MHz, the step of the 1 ps grid just
    // above nominal, because a slower clock cannot carry 9.375 M records/s.
    // The rate is taken between the first and the last record of the burst.
    begin
      realtime start_time;
      longint  start_count;
      real     rate;
      start_errors = errors;
      run_records(20, 100, "burst lead-in");
      drift_hold     = 1'b1;
      quarter        = 833;
      start_count    = delivered;
      headroom_min   = 1000;
      headroom_watch = 1'b1;
      engine_stop    = engine_stop + 3000;
      wait_delivered(engine_stop - 2999, 100, "first burst record");
      start_time  = delivery_time;
      start_count = delivered;
      wait_delivered(engine_stop, 1000, "burst");
      headroom_watch = 1'b0;
      drift_hold     = 1'b0;
      rate = real'(delivered - start_count) / ((delivery_time - start_time) * 1.0e-12);
      $display("  burst: %0d records in %0.3f us after the first, %0.4f M records/s, link clock %0.2f MHz",
               delivered - start_count, (delivery_time - start_time) * 1.0e-6, rate * 1.0e-6,
               1.0e6 / real'(4 * quarter));
      $display("  burst: smallest credit ahead of the engine %0d records", headroom_min + 1);
      if (rate < 9.375e6) error($sformatf("burst rate %0.4f M/s", rate * 1.0e-6));
      if (headroom_min < 0) error("engine waited for credit during the burst");
      if (status.crc_faults != 0 || status.framing_faults != 0 || status.sequence_faults != 0)
        error("faults during the burst");
      result("burst_full_rate", start_errors);
    end

    // validator back-pressure, the credit loop must hold the engine
    start_errors = errors;
    throttle = 1'b1;
    run_records(1500, 3000, "throttled");
    throttle = 1'b0;
    #20000;
    rec_ready = 1'b1;
    if (overflow_errors != 0) error("record found the FIFO full");
    if (status.framing_faults != 0) error("framing fault under back-pressure");
    result("burst_back_pressure", start_errors);

    // CRC error inside a message
    start_errors = errors;
    count_before = int'(status.crc_faults);
    corrupt_seq  = engine_stop + 40;
    run_records(150, 300, "CRC error");
    if (int'(status.crc_faults) != count_before + 1) error("CRC fault not counted once");
    result("crc_error_replay", start_errors);

    // engine skips a record, then replays from the gap
    start_errors = errors;
    count_before = int'(status.sequence_faults);
    skip_seq     = engine_stop + 30;
    run_records(150, 300, "sequence gap");
    if (int'(status.sequence_faults) != count_before + 1) error("sequence fault not counted once");
    result("sequence_gap_replay", start_errors);

    // one lane slips by one bit in mid-traffic
    start_errors = errors;
    count_before = int'(status.epochs);
    engine_stop  = engine_stop + 400;
    wait_delivered(engine_stop - 300, 200, "before slip");
    // The slip must keep the skew within the three bit times that the
    // receiver accepts, so a lane that would widen it to four gives way to
    // the earliest lane.
    slipped = int'($urandom_range(3));
    begin
      int earliest;
      int latest;
      earliest = 0;
      latest   = lane_delay[0];
      for (int l = 1; l < 4; l++) begin
        if (lane_delay[l] < lane_delay[earliest]) earliest = l;
        if (lane_delay[l] > latest) latest = lane_delay[l];
      end
      if (lane_delay[slipped] + 1 - lane_delay[earliest] > 3 && latest - lane_delay[earliest] <= 3)
        slipped = earliest;
    end
    lane_delay[slipped] += 1;
    $display("  lane %0d slipped, lanes delayed by %0d %0d %0d %0d bit times", slipped,
             lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3]);
    wait_delivered(engine_stop, 300, "lane slip");
    if (int'(status.epochs) == count_before) error("no new epoch after the slip");
    result("lane_slip_one_bit", start_errors);

    // every lane rotates by a half-word
    start_errors = errors;
    count_before = int'(status.epochs);
    engine_stop  = engine_stop + 400;
    wait_delivered(engine_stop - 300, 200, "before rotation");
    for (int l = 0; l < 4; l++) lane_delay[l] += 4;
    wait_delivered(engine_stop, 300, "half-word rotation");
    if (int'(status.epochs) == count_before) error("no new epoch after the rotation");
    for (int l = 0; l < 4; l++) lane_delay[l] -= 4;
    run_records(100, 300, "after rotation");
    result("lane_rotation_half_word", start_errors);

    // lost link clock after an odd and an even number of bundles
    for (int parity = 1; parity >= 0; parity--) begin
      start_errors = errors;
      count_before = int'(status.clock_losses);
      engine_stop  = engine_stop + 400;
      wait_delivered(engine_stop - 300, 200, "before clock loss");
      while (dut.back.held.id[0] != 1'(parity)) @(posedge word_clk);
      $display("  clock stopped after bundle %0d", dut.back.held.id);
      fresh_after = dut.core.bundle.id;
      stop_clock(3000);
      watch_fresh = 1'b1;
      wait_delivered(engine_stop, 400, "clock loss");
      if (int'(status.clock_losses) != count_before + 1) error("clock loss not counted once");
      if (stale_messages != 0) error("stale bundle sent after the clock returned");
      if (last_epoch != status.epoch) error("back channel epoch differs from the core");
      if (parity == 1) result("clock_loss_after_odd_bundles", start_errors);
      else             result("clock_loss_after_even_bundles", start_errors);
    end

    // Read count moved many steps with the word clock stopped. The validator
    // is held until the FIFO holds at least 64 slots, the clock stops and the
    // core drops every slot, and the first word edge after the restart takes
    // the mix of the old and new Gray codes that the synchronizer model can
    // produce which shows the most slots read. The write side must never see
    // more slots read than the core has read.
    begin
      int         hits;
      int         crossing_before;
      int         ahead_best;
      int         ahead_seen;
      logic [7:0] gray_old;
      logic [7:0] gray_new;
      logic [7:0] changed;
      logic [7:0] late;
      logic [7:0] late_best;
      logic [7:0] mixed;
      realtime    deadline;
      start_errors    = errors;
      crossing_before = crossing_errors;
      hits            = 0;
      for (int trial = 0; trial < 4; trial++) begin
        run_records(20, 200, "before mixed read count");
        @(negedge core_clk) rec_ready = 1'b0;
        engine_stop = engine_stop + 200;
        deadline    = $realtime + 40.0e6;
        while (true_occupancy() < 64 + 16 * trial && $realtime < deadline) @(posedge word_clk);
        if (true_occupancy() < 64) error("FIFO never reached 64 slots behind the held validator");

        // stop, then let the core drop every slot
        disturbed     = $realtime + 40.0e6;
        clock_stopped = 1'b1;
        #300000;
        link_clock_ok  = 1'b0;
        link_reset_req = 1'b1;
        @(negedge core_clk) rec_ready = 1'b1;
        deadline = $realtime + 30.0e6;
        while (!(dut.core.drained && dut.core.state != 2'd2) && $realtime < deadline) #100000;
        #1000000;

        // the mix that shows the most slots read
        gray_old   = dut.frame.read_count_sync.d_last;
        gray_new   = dut.core.read_count_gray;
        changed    = gray_old ^ gray_new;
        ahead_best = 0;
        late_best  = '0;
        for (int m = 0; m < 256; m++) begin
          late  = 8'(m) & changed;
          mixed = gray_new ^ late;
          if (int'(8'(gray2bin8(mixed) - dut.core.read_count)) inside {[1:127]} &&
              int'(8'(gray2bin8(mixed) - dut.core.read_count)) > ahead_best) begin
            ahead_best = int'(8'(gray2bin8(mixed) - dut.core.read_count));
            late_best  = late;
          end
        end
        if (ahead_best > 0) begin
          hits++;
          force dut.frame.read_count_sync.coin = {24'd0, late_best};
        end

        // restart, the first edge takes the mix
        clock_stopped = 1'b0;
        @(posedge word_clk) #1;
        release dut.frame.read_count_sync.coin;
        @(posedge word_clk) #1;
        ahead_seen = int'(8'(gray2bin8(dut.frame.read_count_seen) - dut.core.read_count));
        $display("  read count moved %0d to %0d with the word clock stopped, synchronizer showed %0d (%0d ahead, best mix %0d ahead), write side saw %0d",
                 gray2bin8(gray_old), dut.core.read_count, gray2bin8(dut.frame.read_count_seen),
                 ahead_seen > 127 ? ahead_seen - 256 : ahead_seen, ahead_best, dut.frame.read_count);
        if (ahead_best > 0 && gray2bin8(dut.frame.read_count_seen) != gray2bin8(gray_new ^ late_best))
          error("synchronizer did not show the forced mix");
        repeat (4) begin
          @(posedge word_clk) #1;
          if (int'(8'(dut.frame.read_count - dut.core.read_count)) inside {[1:127]})
            error($sformatf("write side saw %0d slots read, core read %0d", dut.frame.read_count,
                            dut.core.read_count));
        end
        if (dut.frame.read_count != dut.core.read_count) error("write side never caught up with the read count");
        #500000;
        link_reset_req = 1'b0;
        #200000;
        link_clock_ok = 1'b1;
        wait_delivered(engine_stop, 600, "after mixed read count");
      end
      $display("  mixed read count: %0d of 4 runs had a mix ahead of the core", hits);
      if (hits < 2) error("fewer than two runs had a mix ahead of the core");
      if (crossing_errors != crossing_before) error("crossing check failed");
      result("read_count_mixed_after_stop", start_errors);
    end

    // short word-domain resets just after a capture, at varying phases
    start_errors   = errors;
    count_before   = int'(status.epochs);
    fresh_messages = 0;
    engine_stop    = engine_stop + 400;
    wait_delivered(engine_stop - 300, 200, "before capture reset");
    for (int trial = 0; trial < 24; trial++) begin
      @(posedge dut.core.bundle_ack);
      fresh_after = dut.core.bundle.id;
      #(500 + 400 * (trial % 8));
      disturbed      = $realtime;
      link_reset_req = 1'b1;
      #1000;
      link_reset_req = 1'b0;
      watch_fresh = 1'b1;
      while (watch_fresh) @(posedge word_clk);
    end
    wait_delivered(engine_stop, 400, "capture reset");
    if (stale_messages != 0) error($sformatf("%0d stale bundles sent after a reset", stale_messages));
    if (fresh_messages != 24) error("fresh bundle not seen after every reset");
    if (int'(status.epochs) == count_before) error("no new epoch after the word-domain reset");
    result("word_reset_after_capture", start_errors);

    // record taken in the first core cycle after a word-domain reset
    start_errors = errors;
    engine_stop = engine_stop + 300;
    wait_delivered(engine_stop - 250, 200, "before held record");
    @(negedge core_clk) rec_ready = 1'b0;
    while (!rec_valid) @(negedge core_clk);
    disturbed      = $realtime;
    link_reset_req = 1'b1;
    #100000;
    @(negedge core_clk) link_reset_req = 1'b0;
    count_before = int'(delivered);
    @(negedge core_clk) rec_ready = 1'b1;
    @(posedge core_clk) #1;
    if (int'(delivered) != count_before + 1) error("no record taken in the first cycle after reset");
    wait_delivered(engine_stop, 400, "after held record");
    result("word_reset_first_cycle_access", start_errors);

    // destroyed marker, recovered by the marker timeout
    start_errors = errors;
    count_before   = int'(status.marker_timeouts);
    engine_stop    = engine_stop + 200;
    wait_delivered(engine_stop - 150, 200, "before marker loss");
    corrupt_marker = 1'b1;
    pulse_word_reset(30);
    wait_delivered(engine_stop, 400, "marker loss");
    if (int'(status.marker_timeouts) != count_before + 1) error("marker timeout not counted once");
    result("marker_lost_timeout", start_errors);

    // channel reset mid-traffic, then rejoin
    start_errors = errors;
    engine_stop  = engine_stop + 400;
    wait_delivered(engine_stop - 300, 200, "before channel reset");
    epoch_before = status.epoch;
    disturbed = $realtime;
    @(negedge core_clk) chan_rst = 1'b1;
    repeat (9) begin
      @(negedge core_clk);
      if (rec_valid) error("record offered during the channel reset");
    end
    if (dut.frame.write_count != 0 || dut.core.read_count != 0) error("FIFO not flushed on both sides");
    @(negedge core_clk) chan_rst = 1'b0;
    rejoin_expected = 1'b1;
    rec_ready = 1'b1;
    @(posedge core_clk) #1;
    if (rec_valid) error("record offered in the first cycle after the channel reset");
    if (!status.rejoin || status.open) error("status after the channel reset");
    wait_delivered(engine_stop, 400, "channel reset");
    if (rejoin_expected) error("no record after the rejoin");
    if (status.epoch != epoch_before + 8'd1) error("rejoin epoch is not one above the last epoch");
    result("chan_reset_rejoin", start_errors);

    // core reset mid-traffic, then rejoin
    start_errors = errors;
    engine_stop  = engine_stop + 400;
    wait_delivered(engine_stop - 300, 200, "before core reset");
    disturbed = $realtime;
    @(negedge core_clk) core_rst = 1'b1;
    #100000;
    @(negedge core_clk) core_rst = 1'b0;
    rejoin_expected = 1'b1;
    @(posedge core_clk) #1;
    if (rec_valid) error("record offered in the first cycle after the core reset");
    wait_delivered(engine_stop, 400, "core reset");
    if (rejoin_expected) error("no record after the rejoin");
    result("core_reset_rejoin", start_errors);

    // two lane groups exactly four bit times apart
    start_errors = errors;
    lane_delay[0] = 1;
    lane_delay[1] = 5;
    lane_delay[2] = 1;
    lane_delay[3] = 5;
    pulse_word_reset(30);
    run_records(100, 600, "ambiguous skew");
    lane_delay[0] = 5;
    lane_delay[1] = 1;
    lane_delay[2] = 5;
    lane_delay[3] = 1;
    pulse_word_reset(30);
    run_records(100, 600, "ambiguous skew swapped");

    // back within the accepted skew for the tests that follow
    randomize_lanes();
    $display("  lanes delayed by %0d %0d %0d %0d bit times", lane_delay[0], lane_delay[1],
             lane_delay[2], lane_delay[3]);
    pulse_word_reset(30);
    run_records(100, 600, "after ambiguous skew");
    result("training_ambiguous_skew", start_errors);

    // FIFO filled behind a closed core by an engine that ignores its
    // credit: the record that finds the FIFO full is a framing fault, and
    // the records after it are sent again once the core reads
    begin
      int      overflow_before;
      int      framing_before;
      start_errors    = errors;
      overflow_before = overflow_errors;
      framing_before  = int'(status.framing_faults);
      run_records(20, 200, "before FIFO fill");
      @(negedge core_clk) rec_ready = 1'b0;
      engine_stop = engine_stop + 200;
      overrun_fifo(overflow_before);
      #2000000;
      @(negedge core_clk) rec_ready = 1'b1;
      wait_delivered(engine_stop, 1000, "after FIFO full");
      if (int'(status.framing_faults) == framing_before)
        error("record that found the FIFO full not counted as a framing fault");
      $display("  FIFO full: %0d records found it full, %0d framing faults",
               overflow_errors - overflow_before, int'(status.framing_faults) - framing_before);
      overflow_errors = overflow_before;
      result("fifo_full_closed_core", start_errors);
    end

    // Validator held behind an engine that keeps to its limit. The FIFO
    // fills to the rule's figure and stays there, then a CRC error in an idle
    // frame must find a slot at once.
    begin
      int              overflow_before;
      int              token_before;
      int              crc_before;
      longint          delivered_before;
      longint unsigned last_before;
      longint unsigned acknowledged;
      logic [7:0]      slots_before;
      int              fill;
      int              token_fill;
      bit              slot_held;
      realtime         deadline;
      start_errors    = errors;
      overflow_before = overflow_errors;
      token_before    = token_waits;
      crc_before      = int'(status.crc_faults);
      run_records(20, 200, "before held fill");
      last_before      = delivered_last;
      delivered_before = delivered;

      // hold and fill
      @(negedge core_clk) rec_ready = 1'b0;
      fill_peak   = 0;
      fill_watch  = 1'b1;
      engine_stop = engine_stop + 300;
      deadline    = $realtime + 100.0e6;
      while (!(engine_limit_valid && engine_next > engine_limit) && $realtime < deadline)
        @(posedge word_clk);
      if (!(engine_limit_valid && engine_next > engine_limit)) error("engine never reached its limit");

      // two credit round trips at the limit
      #10000000;
      slots_before = dut.frame.write_count;
      #10000000;
      fill         = true_occupancy();
      acknowledged = status.last_cseq;
      slot_held    = dut.core.slot_ready && dut.core.field_cseq == acknowledged + 1;
      $display("  held fill: %0d records in the FIFO, peak %0d, acknowledged %0d, engine limit +%0d, next record in the slot register %0d",
               fill, fill_peak, acknowledged, longint'(engine_limit - acknowledged), slot_held);
      if (dut.frame.write_count != slots_before) error("slots written 10 us after the engine reached its limit");
      if (fill != HELD_FILL || fill_peak != HELD_FILL)
        error($sformatf("FIFO held %0d records, peak %0d, rule %0d", fill, fill_peak, HELD_FILL));
      if (engine_limit != acknowledged + 64'(WINDOW)) error("engine limit is not the acknowledged record plus 127");

      // fault token
      corrupt_idle = 1'b1;
      while (corrupt_idle) @(posedge word_clk);
      deadline = $realtime + 2.0e6;
      while (dut.frame.write_count == slots_before && $realtime < deadline) @(posedge word_clk);
      token_fill = true_occupancy();
      fill_watch = 1'b0;
      $display("  held fill: token waited %0d cycles for a slot, FIFO %0d after it",
               token_waits - token_before, token_fill);
      if (dut.frame.write_count == slots_before) error("no fault token written");
      if (token_fill != HELD_FILL + 1) error($sformatf("FIFO holds %0d slots after the token", token_fill));
      if (token_waits != token_before) error("fault token waited for a slot");

      // release and resume
      #2000000;
      @(negedge core_clk) rec_ready = 1'b1;
      wait_delivered(engine_stop, 1000, "after held fill");
      if (int'(status.crc_faults) != crc_before + 1) error("CRC fault not counted once");
      if (overflow_errors != overflow_before) error("record found the FIFO full");
      if (delivered - delivered_before != longint'(engine_stop - last_before))
        error($sformatf("%0d records delivered for %0d sent", delivered - delivered_before,
                        longint'(engine_stop - last_before)));
      result("held_validator_fill", start_errors);
    end

    // CRC error in an idle frame while the credit window is full
    begin
      int      token_before;
      int      overflow_before;
      int      crc_before;
      int      peak;
      realtime deadline;
      start_errors    = errors;
      token_before    = token_waits;
      overflow_before = overflow_errors;
      crc_before      = int'(status.crc_faults);
      run_records(20, 200, "before full window");
      @(negedge core_clk) rec_ready = 1'b0;
      engine_stop = engine_stop + 300;
      deadline    = $realtime + 100.0e6;
      while (!(engine_limit_valid && engine_next > engine_limit) && $realtime < deadline)
        @(posedge word_clk);
      if (!(engine_limit_valid && engine_next > engine_limit)) error("engine never used its window");
      #10000000;
      peak = write_occupancy();
      if (!(engine_next > engine_limit)) error("window not full after 10 us");
      corrupt_idle = 1'b1;
      while (corrupt_idle) @(posedge word_clk);
      #3000000;
      $display("  full window: %0d slots held, token waited %0d cycles", peak,
               token_waits - token_before);
      if (peak != HELD_FILL) error($sformatf("%0d slots held at the full window, rule %0d", peak, HELD_FILL));
      if (token_waits != token_before) error("fault token waited for a slot");
      if (overflow_errors != overflow_before) error("record found the FIFO full");
      @(negedge core_clk) rec_ready = 1'b1;
      wait_delivered(engine_stop, 1000, "after idle CRC error");
      if (int'(status.crc_faults) != crc_before + 1) error("CRC fault not counted once");
      result("crc_idle_full_window", start_errors);
    end

    // word-domain reset in the cycle after a record and a fault token commit
    begin
      int crc_before;
      int epochs_before;
      start_errors  = errors;
      crc_before    = int'(status.crc_faults);
      epochs_before = int'(status.epochs);
      engine_stop  = engine_stop + 400;
      wait_delivered(engine_stop - 350, 200, "before commit reset");
      corrupt_seq = engine_next + 20;
      while (engine_next < corrupt_seq - 1) @(posedge word_clk);
      commit_records     = 0;
      commit_reset_armed = 1'b1;
      while (commit_reset_armed) @(posedge word_clk);
      #40000;
      link_reset_req = 1'b0;
      $display("  reset 1 ps after the token commit, write count %0d, core had seen %0d",
               dut.frame.write_count, commit_reset_seen);
      wait_delivered(engine_stop, 400, "after commit reset");
      $display("  token counted as a CRC fault %0d times, %0d new epochs",
               int'(status.crc_faults) - crc_before, int'(status.epochs) - epochs_before);
      if (int'(status.crc_faults) > crc_before + 1) error("fault token counted twice");
      if (int'(status.epochs) == epochs_before) error("no new epoch after the reset");
      result("word_reset_after_two_commits", start_errors);
    end

    // Word-domain reset around the commit of a record slot, with the record
    // before it held at the validator. A slot that is still in the core's
    // count synchronizer at the drain is read after the resume is loaded, and
    // then waits in the slot register, so the marker and 127 records must
    // fit in the FIFO. The late bit of the synchronizer model decides whether
    // the slot is caught, so the phases are repeated until two runs show it.
    begin
      int              phases [12] = '{-3000, -500, 1, 700, 1500, 2500, 3500, 4500, 6000, 8000, 11000, 20000};
      int              overflow_before;
      int              hits;
      int              trials;
      int              phase;
      logic [7:0]      slots_before;
      longint unsigned held_seq;
      realtime         word_period;
      realtime         edge_time;
      realtime         commit_time;
      realtime         deadline;
      string           outcome;
      start_errors    = errors;
      overflow_before = overflow_errors;
      hits            = 0;
      trials          = 0;
      for (int trial = 0; trial < 12 || (hits < 2 && trial < 96); trial++) begin
        phase = phases[trial % 12];
        trials++;

        // link open and idle, one record held at the validator
        run_records(20, 300, "before straggler reset");
        #1000000;
        @(negedge core_clk) rec_ready = 1'b0;
        engine_stop = engine_stop + 1;
        held_seq    = engine_stop;
        deadline    = $realtime + 10.0e6;
        while (!(rec_valid && rec.cseq == held_seq) && $realtime < deadline) @(posedge core_clk);
        if (!(rec_valid && rec.cseq == held_seq)) error("record not held at the validator");
        #500000;

        // reset at the phase from the straggler's commit edge
        slots_before = dut.frame.write_count;
        engine_stop  = engine_stop + 1;
        @(posedge word_clk) edge_time = $realtime;
        @(posedge word_clk) word_period = $realtime - edge_time;
        deadline = $realtime + 10.0e6;
        if (phase < 0) begin
          do begin
            @(posedge word_clk) #1;
          end while (!(dut.frame.evaluate && dut.frame.type_record) && $realtime < deadline);
          #(word_period + real'(phase - 1));
        end else begin
          while (dut.frame.write_count == slots_before && $realtime < deadline) @(posedge word_clk) #1;
          commit_time = $realtime - 1;
          if (phase > 1) #(phase - 1);
        end
        if ($realtime >= deadline) error("straggler record never framed");
        disturbed = $realtime;
        arm_straggler_watch();
        link_reset_req = 1'b1;
        #2000;
        link_reset_req = 1'b0;
        engine_stop = engine_stop + 200;

        // hold until the engine stops at the limit of the new epoch
        fill_peak  = 0;
        fill_watch = 1'b1;
        deadline   = $realtime + 40.0e6;
        while (!(drain_seen && engine_epoch == drain_epoch && engine_limit_valid &&
                 engine_next > engine_limit) && $realtime < deadline)
          @(posedge word_clk);
        #3000000;
        fill_watch = 1'b0;

        if (straggler_count == slots_before) begin
          outcome = "reset before the commit";
        end else if (!drain_seen || drain_written == straggler_count) begin
          outcome = "slot counted before the drain";
        end else begin
          outcome = $sformatf("drain at write count %0d of %0d, resume credit %0d loaded %0d core cycles before the straggler read, write side saw the read %0.1f ns after the commit, %0.1f ns after the load and %0.2f us before the marker",
                              drain_written, straggler_count, load_bundle.credit,
                              read_cycle - load_cycle, (read_seen_word_time - commit_time) * 1.0e-3,
                              (read_seen_word_time - load_time) * 1.0e-3,
                              (marker_written_time - read_seen_word_time) * 1.0e-6);
          if (load_seen && read_seen && load_cycle < read_cycle) hits++;
          if (!read_seen_word || !marker_written || read_seen_word_time >= marker_written_time)
            error("straggler read not seen by the write side before the marker");
          else if (read_seen_word_time - load_time > LATE_READ_LOAD ||
                   read_seen_word_time - commit_time > LATE_READ_COMMIT)
            error("straggler read seen late by the write side");
        end
        $display("  straggler phase %0d ps: %s, FIFO peak %0d", phase, outcome, fill_peak);
        if (drain_seen && (!load_seen || load_bundle.kind != BACK_RESUME || load_bundle.credit != 16'(WINDOW)))
          error("no resume with credit 127 after the drain");
        if (overflow_errors != overflow_before) error("record found the FIFO full");
        overflow_before = overflow_errors;

        // release, every record once
        @(negedge core_clk) rec_ready = 1'b1;
        wait_delivered(engine_stop, 400, "after straggler reset");
        straggler_armed = 1'b0;
      end
      $display("  straggler: %0d of %0d runs had the slot in the count synchronizer at the drain",
               hits, trials);
      if (hits == 0) error("no run had the slot in the count synchronizer at the drain");
      result("word_reset_straggler", start_errors);
    end

    // Marker of an abandoned epoch committed after the load of the next
    // rejoin. A channel reset starts a rejoin, the engine acts on it and
    // trains until its marker is let go, and the marker timeout then loads
    // the next rejoin at a phase from that marker's frame. In the last three
    // runs a channel reset inside the engine's training starts the next
    // rejoin instead, so the word domain retrains and takes the old marker
    // well after the load. The validator is held from the marker's release
    // or the second reset until the engine stops at the limit of the next
    // epoch.
    begin
      int         releases [18] = '{-160, -140, -120, -110, -100, -90, -80, -70, -60, -50, -40, -30,
                                    -20, -10, 0, 10, 20, 30};
      int         remaining [3] = '{40, 70, 110};
      int         overflow_before;
      int         on_link_runs;
      int         after_load_runs;
      int         setting;
      bit         by_reset;
      bit         on_link;
      logic [7:0] old_epoch;
      realtime    deadline;
      string      outcome;
      string      side;
      string      read_text;
      start_errors    = errors;
      overflow_before = overflow_errors;
      on_link_runs    = 0;
      after_load_runs = 0;
      for (int trial = 0; trial < 21; trial++) begin
        by_reset = trial >= 18;
        setting  = by_reset ? remaining[trial - 18] : releases[trial];

        // link open and idle
        run_records(20, 300, "before marker in flight");
        #1000000;

        // rejoin of the epoch to be abandoned
        old_epoch   = status.epoch + 8'd1;
        marker_hold = !by_reset;
        disturbed   = $realtime;
        @(negedge core_clk) chan_rst = 1'b1;
        repeat (9) @(negedge core_clk);
        chan_rst        = 1'b0;
        rejoin_expected = 1'b1;
        deadline        = $realtime + 20.0e6;
        while (!(engine_acted && engine_epoch == old_epoch && engine_marker_pending) &&
               $realtime < deadline)
          @(posedge word_clk);
        if (!(engine_acted && engine_epoch == old_epoch)) error("engine never acted on the rejoin");
        engine_stop = engine_stop + 200;

        if (!by_reset) begin
          // marker let go at the phase from the timeout edge
          arm_flight_watch(old_epoch);
          deadline = $realtime + 120.0e6;
          while (int'(dut.core.timer) < link_pkg::MARKER_TIMEOUT - 40 && $realtime < deadline)
            @(posedge core_clk);
          #(39 * 11112 + setting * 1000);   // timeout edge 39 core cycles on
          marker_hold = 1'b0;
          rec_ready   = 1'b0;
        end else begin
          // channel reset with the given training words left
          while (engine_training > setting + 30) @(posedge word_clk);
          disturbed = $realtime;
          @(negedge core_clk) chan_rst = 1'b1;
          while (engine_training > setting) @(posedge word_clk);
          rec_ready = 1'b0;
          chan_rst  = 1'b0;
          arm_flight_watch(old_epoch);
        end

        // engine at the limit of the next epoch
        fill_peak  = 0;
        fill_watch = 1'b1;
        deadline   = $realtime + 60.0e6;
        while (!(engine_epoch == old_epoch + 8'd1 && engine_limit_valid && engine_next > engine_limit) &&
               $realtime < deadline)
          @(posedge word_clk);
        if (engine_epoch != old_epoch + 8'd1) error("engine never acted on the next rejoin");
        #3000000;
        fill_watch = 1'b0;

        on_link = 1'b0;
        if (!flight_load_seen || !flight_old_seen) begin
          outcome = "old marker not committed";
        end else if (flight_old_commit <= flight_load_time) begin
          outcome = $sformatf("old marker committed %0.1f ns before the load",
                              (flight_load_time - flight_old_commit) * 1.0e-3);
        end else begin
          after_load_runs++;
          on_link = marker_sent_time[old_epoch] < flight_load_time;
          if (on_link) begin
            on_link_runs++;
            side = $sformatf("%0.1f ns before", (flight_load_time - marker_sent_time[old_epoch]) * 1.0e-3);
          end else begin
            side = $sformatf("%0.1f ns after", (marker_sent_time[old_epoch] - flight_load_time) * 1.0e-3);
          end
          if (!flight_read_seen)
            read_text = "never seen as read";
          else if (!flight_new_seen)
            read_text = $sformatf("seen as read %0.1f ns after the load (%0.1f ns after its commit), no new marker",
                                  (flight_read_time - flight_load_time) * 1.0e-3,
                                  (flight_read_time - flight_old_commit) * 1.0e-3);
          else if (flight_new_commit > flight_read_time)
            read_text = $sformatf("seen as read %0.1f ns after the load (%0.1f ns after its commit) and %0.2f us before the new marker",
                                  (flight_read_time - flight_load_time) * 1.0e-3,
                                  (flight_read_time - flight_old_commit) * 1.0e-3,
                                  (flight_new_commit - flight_read_time) * 1.0e-6);
          else
            read_text = $sformatf("seen as read %0.1f ns after the load, after the new marker",
                                  (flight_read_time - flight_load_time) * 1.0e-3);
          outcome = $sformatf("old marker sent %s the load and committed %0.1f ns after it, %s",
                              side, (flight_old_commit - flight_load_time) * 1.0e-3, read_text);
          if (!flight_read_seen || !flight_new_seen || flight_read_time >= flight_new_commit)
            error("old marker not seen as read before the new marker");
          if (flight_read_seen && flight_read_time - flight_old_commit > LATE_READ_COMMIT)
            error("old marker seen as read late after its commit");
          if (flight_read_seen && on_link && flight_read_time - flight_load_time > FLIGHT_READ_LOAD)
            error("old marker on the link at the load seen as read late after the load");
        end
        if (by_reset) $display("  channel reset, %0d training words left: %s, FIFO peak %0d", setting, outcome, fill_peak);
        else          $display("  marker let go %0d ns from the timeout: %s, FIFO peak %0d", setting, outcome, fill_peak);
        if (overflow_errors != overflow_before) error("record found the FIFO full");
        overflow_before = overflow_errors;
        flight_armed    = 1'b0;

        // release, every record once
        @(negedge core_clk) rec_ready = 1'b1;
        wait_delivered(engine_stop, 600, "after marker in flight");
        if (rejoin_expected) error("no record after the rejoin");
      end
      $display("  marker in flight: %0d of 21 runs committed the old marker after the load, %0d with its frame on the link at the load",
               after_load_runs, on_link_runs);
      if (on_link_runs < 4) error("fewer than four runs had the old marker on the link at the load");
      if (after_load_runs < on_link_runs + 3) error("a channel-reset run did not commit the old marker after the load");
      result("rejoin_marker_in_flight", start_errors);
    end

    // marker frame inside an open epoch
    begin
      int framing_before;
      int sequence_before;
      start_errors    = errors;
      framing_before  = int'(status.framing_faults);
      sequence_before = int'(status.sequence_faults);
      engine_stop     = engine_stop + 300;
      wait_delivered(engine_stop - 250, 200, "before stray marker");
      stray_marker = 1'b1;
      wait_delivered(engine_stop, 400, "stray marker");
      if (stray_marker) error("stray marker never sent");
      if (int'(status.framing_faults) != framing_before + 1)
        error("stray marker not a framing fault");
      if (int'(status.sequence_faults) != sequence_before) error("stray marker gave a sequence fault");
      result("marker_inside_epoch", start_errors);
    end

    // resume marker one above the acknowledged record
    begin
      int sequence_before;
      int markers_before;
      start_errors    = errors;
      sequence_before = int'(status.sequence_faults);
      engine_stop     = engine_stop + 300;
      wait_delivered(engine_stop - 250, 200, "before wrong marker");
      markers_before = markers_sent;
      marker_offset  = 1;
      corrupt_seq    = engine_next + 10;
      wait_delivered(engine_stop, 600, "wrong resume marker");
      if (marker_offset != 0) error("wrong marker never sent");
      if (int'(status.sequence_faults) != sequence_before + 1)
        error("wrong resume marker not a sequence fault");
      if (markers_sent < markers_before + 2) error("no second resume after the wrong marker");
      result("resume_marker_wrong_sequence", start_errors);
    end

    // word-domain reset just after the core opens on a marker
    begin
      int epochs_before;
      start_errors  = errors;
      engine_stop   = engine_stop + 300;
      wait_delivered(engine_stop - 250, 200, "before open reset");
      epochs_before = int'(status.epochs);
      corrupt_seq   = engine_next + 10;
      while (status.open) @(posedge core_clk);
      while (!status.open) @(posedge core_clk);
      pulse_word_reset(30);
      wait_delivered(engine_stop, 400, "reset after marker");
      if (int'(status.epochs) < epochs_before + 2) error("no new epoch after the reset");
      result("word_reset_after_marker", start_errors);
    end

    // slots pile up behind a closed core held by the validator, from an
    // engine that ignores its credit
    begin
      int      overflow_before;
      int      clock_before;
      start_errors    = errors;
      overflow_before = overflow_errors;
      clock_before    = int'(status.clock_losses);
      run_records(20, 200, "before pile-up");
      engine_stop = engine_stop + 200;
      @(negedge core_clk) rec_ready = 1'b0;
      while (!rec_valid) @(negedge core_clk);
      link_clock_ok = 1'b0;
      repeat (4) @(negedge core_clk);
      link_clock_ok = 1'b1;
      if (status.open) error("core still open after the clock-loss event");
      overrun_fifo(overflow_before);
      if (status.open) error("core opened while the validator held it");
      #2000000;
      @(negedge core_clk) rec_ready = 1'b1;
      wait_delivered(engine_stop, 1000, "after pile-up");
      if (int'(status.clock_losses) != clock_before + 1) error("clock-loss event not counted once");
      $display("  pile-up: %0d records found the FIFO full behind the closed core",
               overflow_errors - overflow_before);
      overflow_errors = overflow_before;
      result("slots_pile_up_closed_core", start_errors);
    end

    // checks run on every cycle
    start_errors = errors;
    if (crossing_errors != 0) error($sformatf("%0d crossing errors", crossing_errors));
    result("crossing_counts_every_cycle", start_errors);

    start_errors = errors;
    if (bad_messages != 0) error($sformatf("%0d bad back-channel messages", bad_messages));
    if (messages == 0) error("no back-channel messages");
    if (credit_errors != 0) error($sformatf("%0d messages with a credit other than 127", credit_errors));
    if (overflow_errors != 0) error("record found the FIFO full");
    result("back_channel_and_credit", start_errors);

    $display("  %0d records delivered, %0d messages, %0d markers, status epochs %0d",
             delivered, messages, markers_sent, status.epochs);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #30_000_000_000;
    $display("FAIL watchdog at %0t ps", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
