// ============================================================================
// tb_tx.sv : feed_pair and mac_frame_tx unit testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_tx;

  import mdp_pkg::*;

  localparam time CORE_HALF = 5556;          // 90 MHz
  localparam time TX_HALF   = 4000;          // 125 MHz
  localparam time TX_PERIOD = 2 * TX_HALF;
  localparam time SAMPLE    = 2000;          // PHY clock delay

  typedef byte unsigned bytes_t[$];

  class Datagram;
    bytes_t payload;
    int     sequence_number;
    bit     optional;
  endclass

  typedef struct {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        last;
    logic        close;
    logic [6:0]  tid;
  } beat_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(TX_HALF)   tx_clk   = ~tx_clk;

  // raised just after time zero so that every asynchronous reset sees an edge
  logic power_rst = 1'b0;
  logic core_rst  = 1'b0;
  logic chan_rst  = 1'b0;
  logic tx_rst    = 1'b0;
  logic mgmt_rst  = 1'b0;

  initial begin
    #1;
    power_rst = 1'b1;
    core_rst  = 1'b1;
    tx_rst    = 1'b1;
    mgmt_rst  = 1'b1;
  end

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic        ent_valid = 1'b0;
  logic        ent_ready;
  logic        ent_ready_pair [2];
  int          target = 0;
  logic [63:0] ent_data  = '0;
  logic [3:0]  ent_bytes = '0;
  logic        ent_last  = 1'b0;
  logic        ent_close = 1'b0;
  logic [6:0]  ent_tid   = '0;
  port_cfg_t   cfg_a;
  port_cfg_t   cfg_b;
  port_cfg_t   held_cfg [2];
  bit          held_use [2] = '{1'b0, 1'b0};
  logic [1:0]  txc;
  logic [1:0]  tx_ctl;
  logic [7:0]  txd;
  logic [1:0]  txc_pair [2];
  logic [1:0]  tx_ctl_pair [2];
  logic [7:0]  txd_pair [2];
  logic [31:0] cnt_datagrams;
  logic [31:0] cnt_frames_a;
  logic [31:0] cnt_frames_b;
  logic        snapshot_hold = 1'b0;

  // The entry driver and the monitors serve the pair in target, pair 0 or
  // the snapshot pair (pair 3, built with the discard). The other pair sees
  // no entries and is switched only while both are idle.
  assign ent_ready = (target == 3) ? ent_ready_pair[1] : ent_ready_pair[0];
  assign txc       = (target == 3) ? txc_pair[1] : txc_pair[0];
  assign tx_ctl    = (target == 3) ? tx_ctl_pair[1] : tx_ctl_pair[0];
  assign txd       = (target == 3) ? txd_pair[1] : txd_pair[0];

  feed_pair #(.PAIR(0)) dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .chan_rst        (chan_rst),
    .power_rst       (power_rst),
    .discard_request (),
    .entry_hold      (1'b0),
    .mark_owed       (),
    .ent_valid       (ent_valid && target == 0),
    .ent_ready       (ent_ready_pair[0]),
    .ent_data        (ent_data),
    .ent_bytes       (ent_bytes),
    .ent_last        (ent_last),
    .ent_close       (ent_close),
    .ent_tid         (ent_tid),
    .cfg_a           (cfg_a),
    .cfg_b           (cfg_b),
    .tx_clk          (tx_clk),
    .tx_rst          ({3{tx_rst}}),
    .txc             (txc_pair[0]),
    .tx_ctl          (tx_ctl_pair[0]),
    .txd             (txd_pair[0]),
    .cnt_datagrams   (cnt_datagrams),
    .cnt_frames_a    (cnt_frames_a),
    .cnt_frames_b    (cnt_frames_b)
  );

  // snapshot pair, channel reset tied off as in the top level
  feed_pair #(.PAIR(3), .DISCARD(1'b1)) dut3 (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .chan_rst        (1'b0),
    .power_rst       (power_rst),
    .discard_request (),
    .entry_hold      (snapshot_hold),
    .mark_owed       (),
    .ent_valid       (ent_valid && target == 3),
    .ent_ready       (ent_ready_pair[1]),
    .ent_data        (ent_data),
    .ent_bytes       (ent_bytes),
    .ent_last        (ent_last),
    .ent_close       (ent_close),
    .ent_tid         (ent_tid),
    .cfg_a           (cfg_a),
    .cfg_b           (cfg_b),
    .tx_clk          (tx_clk),
    .tx_rst          ({3{tx_rst}}),
    .txc             (txc_pair[1]),
    .tx_ctl          (tx_ctl_pair[1]),
    .txd             (txd_pair[1]),
    .cnt_datagrams   (),
    .cnt_frames_a    (),
    .cnt_frames_b    ()
  );

  logic       s_valid = 1'b0;
  logic       s_ready;
  logic [7:0] s_data  = '0;
  logic       s_last  = 1'b0;
  logic       mgmt_txc;
  logic       mgmt_tx_ctl;
  logic [3:0] mgmt_txd;

  mac_frame_tx mgmt (
    .clk     (tx_clk),
    .rst     (mgmt_rst),
    .s_valid (s_valid),
    .s_ready (s_ready),
    .s_data  (s_data),
    .s_last  (s_last),
    .txc     (mgmt_txc),
    .tx_ctl  (mgmt_tx_ctl),
    .txd     (mgmt_txd)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  string current_test  = "";
  int    test_failures = 0;
  int    tests_passed  = 0;
  int    tests_failed  = 0;
  int    checks_run [string];
  int    checks_failed [string];

  function automatic void check(bit condition, string name, string detail = "");
    checks_run[name] = checks_run.exists(name) ? checks_run[name] + 1 : 1;
    if (!condition) begin
      checks_failed[name] = checks_failed.exists(name) ? checks_failed[name] + 1 : 1;
      test_failures++;
      if (checks_failed[name] <= 5)
        $display("  FAIL [%s] %s %s at %0t ps", current_test, name, detail, $time);
    end
  endfunction

  task automatic begin_test(string name);
    current_test  = name;
    test_failures = 0;
    $display("TEST %s", name);
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      tests_passed++;
      $display("PASS %s", current_test);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d check failures)", current_test, test_failures);
    end
  endtask

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  // +corrupt=NAME damages one observation so that its check is seen to fail.
  string corrupt = "";
  bit    corrupt_done = 1'b0;
  bit    drop_management = 1'b0;

  function automatic bit corrupt_now(string name);
    if (corrupt == name && !corrupt_done) begin
      corrupt_done = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  // Bitwise CRC-32, written apart from the RTL's byte function.
  function automatic logic [31:0] crc32_of(bytes_t data, int first, int last);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) begin
      for (int b = 0; b < 8; b++) begin
        logic bit_in = data[i][b] ^ crc[0];
        crc = crc >> 1;
        if (bit_in) crc = crc ^ 32'hEDB8_8320;
      end
    end
    return ~crc;
  endfunction

  function automatic int ones_sum(bytes_t data, int first, int count, int start_sum);
    int sum = start_sum;
    for (int i = 0; i < count; i += 2) begin
      int high = data[first + i];
      int low  = (i + 1 < count) ? data[first + i + 1] : 0;
      sum += (high << 8) | low;
    end
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    return sum;
  endfunction

  function automatic int pseudo_sum(port_cfg_t cfg, int udp_length);
    int sum = 0;
    sum += int'(cfg.src_ip[31:16]) + int'(cfg.src_ip[15:0]);
    sum += int'(cfg.dst_ip[31:16]) + int'(cfg.dst_ip[15:0]);
    sum += 17 + udp_length;
    sum += int'(cfg.src_port) + int'(cfg.dst_port) + udp_length;
    return sum;
  endfunction

  // register defaults of pair 0, port 0 is A
  function automatic port_cfg_t default_cfg(int port);
    port_cfg_t cfg;
    cfg.enable   = 1'b1;
    cfg.dst_mac  = (port == 0) ? 48'h01_00_5E_00_01_00 : 48'h01_00_5E_00_02_00;
    cfg.src_mac  = (port == 0) ? 48'h02_00_00_00_0A_00 : 48'h02_00_00_00_0B_00;
    cfg.src_ip   = (port == 0) ? 32'h0A_00_01_00 : 32'h0A_00_02_00;
    cfg.dst_ip   = (port == 0) ? 32'hEF_00_01_00 : 32'hEF_00_02_00;
    cfg.src_port = 16'd20000;
    cfg.dst_port = 16'd20000;
    cfg.ttl      = 8'd16;
    return cfg;
  endfunction

  // ==========================================================================
  // Entry driver
  // ==========================================================================
  beat_t beats[$];
  int    stall_percent    = 0;
  bit    driving          = 1'b0;
  time   close_time       = 0;
  int    ready_low_cycles = 0;
  int    next_sequence    = 0;
  int    sequence_of [2]  = '{0, 0};
  int    hold_cycles      = 0;
  int    swallowed_beats  = 0;

  always @(posedge core_clk) begin
    if (ent_valid && ent_ready) begin
      if (ent_close) close_time = $time;
      void'(beats.pop_front());
      driving = 1'b0;
    end
    // A discard on the snapshot pair drops the rest of the entry in hand and
    // holds the pair's skid until a few cycles after, as the walk does.
    if (dut3.discard_request) begin
      snapshot_hold <= 1'b1;
      hold_cycles = 8;
      if (target == 3 && beats.size() > 0) begin
        swallowed_beats += beats.size();
        beats.delete();
        driving = 1'b0;
      end
    end else if (hold_cycles > 0) begin
      hold_cycles--;
      if (hold_cycles == 0) snapshot_hold <= 1'b0;
    end
    // The registered ready also refuses for a cycle after each close, so
    // only a refusal by the room check itself counts.
    if (ent_valid && !ent_ready && dut.packer.pack_state == 3'd0 && dut.packer.run_state == 2'd2 &&
        !dut.packer.space_ok)
      ready_low_cycles++;
    if (!driving && beats.size() > 0 && $urandom_range(99) >= stall_percent)
      driving = 1'b1;
    if (driving) begin
      ent_valid <= 1'b1;
      ent_data  <= beats[0].data;
      ent_bytes <= beats[0].bytes;
      ent_last  <= beats[0].last;
      ent_close <= beats[0].close;
      ent_tid   <= beats[0].tid;
    end else begin
      ent_valid <= 1'b0;
      ent_data  <= {$urandom, $urandom};
    end
  end

  Datagram expected [2][$];
  bit      expect_port [2] = '{1'b1, 1'b1};

  // Queues one datagram of random entries, or of the given entry lengths,
  // and returns its payload.
  function automatic Datagram queue_datagram(int entries, int min_length, int max_length,
                                             int beat_max = 8, bytes_t tail = {},
                                             int lengths[$] = {});
    Datagram    datagram = new;
    logic [6:0] tid      = 7'($urandom_range(1, 3));
    datagram.sequence_number = next_sequence;
    datagram.payload = {8'(next_sequence >> 24), 8'(next_sequence >> 16),
                        8'(next_sequence >> 8), 8'(next_sequence),
                        8'hC0, 8'h80 | 8'(tid), 8'h80 | 8'(entries)};
    next_sequence++;
    for (int e = 0; e < entries; e++) begin
      bytes_t entry;
      int     length = (lengths.size() > 0) ? lengths[e] : $urandom_range(min_length, max_length);
      for (int i = 0; i < length; i++) entry.push_back(8'($urandom));
      if (e == entries - 1) foreach (tail[i]) entry.push_back(tail[i]);
      datagram.payload = {datagram.payload, entry};
      while (entry.size() > 0) begin
        beat_t beat;
        int    size = $urandom_range(1, beat_max);
        if (size > entry.size()) size = entry.size();
        beat.data  = '0;
        for (int i = 0; i < size; i++) beat.data[63 - 8*i -: 8] = entry.pop_front();
        beat.bytes = 4'(size);
        beat.last  = (entry.size() == 0);
        beat.close = beat.last && (e == entries - 1);
        beat.tid   = tid;
        beats.push_back(beat);
      end
    end
    for (int p = 0; p < 2; p++) if (expect_port[p]) expected[p].push_back(datagram);
    return datagram;
  endfunction

  function automatic Datagram queue_sized(int lengths[$]);
    bytes_t no_tail;
    return queue_datagram(lengths.size(), 0, 0, 8, no_tail, lengths);
  endfunction

  // 20 + 32 x 22 + 31 x 21 entry bytes, Trade and BookUpdate alternating
  function automatic void largest_lengths(ref int lengths[$]);
    lengths.delete();
    lengths.push_back(20);
    for (int e = 1; e < 64; e++) lengths.push_back((e % 2 == 1) ? 22 : 21);
  endfunction

  // ==========================================================================
  // RGMII monitors
  // ==========================================================================
  logic       monitor_txc [3];
  logic       monitor_ctl [3];
  logic [3:0] monitor_txd [3];

  assign monitor_txc[0] = txc[0];
  assign monitor_txc[1] = txc[1];
  assign monitor_txc[2] = mgmt_txc;
  assign monitor_ctl[0] = tx_ctl[0];
  assign monitor_ctl[1] = tx_ctl[1];
  assign monitor_ctl[2] = mgmt_tx_ctl;
  assign monitor_txd[0] = txd[3:0];
  assign monitor_txd[1] = txd[7:4];
  assign monitor_txd[2] = mgmt_txd;

  int  frames_seen [3]      = '{0, 0, 0};
  int  frame_bytes [2]      = '{0, 0};
  int  optional_skipped [2] = '{0, 0};
  int  truncated_seen [3]   = '{0, 0, 0};
  bit  allow_truncated      = 1'b0;
  time last_end [3]         = '{0, 0, 0};
  bit  skip_gap [3]         = '{1'b1, 1'b1, 1'b1};
  int  minimum_gap [3]      = '{1000, 1000, 1000};
  time last_start [2]       = '{0, 0};
  int  last_sequence [2]    = '{-1, -1};
  time first_rise [3]       = '{0, 0, 0};
  bit  in_frame [3]         = '{1'b0, 1'b0, 1'b0};
  int  numbers_seen [2][$];

  for (genvar p = 0; p < 3; p++) begin : g_monitor
    logic   rise_en;
    logic   error_seen;
    logic [3:0] low;
    bytes_t frame;
    time    start;

    always @(posedge monitor_txc[p]) begin
      #(SAMPLE);
      rise_en = monitor_ctl[p];
      low     = monitor_txd[p];
    end

    always @(negedge monitor_txc[p]) begin
      #(SAMPLE);
      if (rise_en) begin
        if (!in_frame[p]) begin
          in_frame[p] = 1'b1;
          start       = $time - TX_HALF - SAMPLE;
          error_seen  = 1'b0;
          frame.delete();
          if (first_rise[p] == 0) first_rise[p] = start;
        end
        frame.push_back({monitor_txd[p], low});
        if (monitor_ctl[p] != rise_en) error_seen = 1'b1;
      end else if (in_frame[p]) begin
        in_frame[p] = 1'b0;
        frame_done(p, frame, start, $time - TX_HALF - SAMPLE, error_seen);
      end
    end
  end

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  function automatic bit preamble_ok(bytes_t frame);
    if (frame.size() < 8) return 1'b0;
    for (int i = 0; i < 7; i++) if (frame[i] != 8'h55) return 1'b0;
    return frame[7] == 8'hD5;
  endfunction

  function automatic bit fcs_ok(bytes_t frame);
    logic [31:0] crc;
    int          n = frame.size();
    if (n < 12) return 1'b0;
    crc = crc32_of(frame, 8, n - 5);
    return {frame[n-1], frame[n-2], frame[n-3], frame[n-4]} == crc;
  endfunction

  function automatic bit payload_matches(bytes_t frame, Datagram datagram);
    int length = datagram.payload.size();
    int full   = 8 + ((42 + length < 60) ? 60 : 42 + length) + 4;
    if (frame.size() != full) return 1'b0;
    for (int i = 0; i < length; i++) if (frame[50 + i] != datagram.payload[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_gap(int p, time start, time finish);
    if (!skip_gap[p]) begin
      int gap = int'((start - last_end[p]) / TX_PERIOD);
      if (corrupt_now("gap")) gap = 11;
      check(gap >= 12, "gap", $sformatf("port %0d gap %0d bytes", p, gap));
      if (gap < minimum_gap[p]) minimum_gap[p] = gap;
    end
    skip_gap[p] = 1'b0;
    last_end[p] = finish;
  endtask

  task automatic frame_done(int p, bytes_t frame, time start, time finish, bit error_seen);
    if (p == 2 && drop_management && corrupt_now(corrupt)) return;
    frames_seen[p]++;
    if (corrupt_now("tx_er")) error_seen = 1'b1;
    if (p == 2) check_management(frame, start, finish, error_seen);
    else        check_feed(p, frame, start, finish, error_seen);
    if (p == 0 && corrupt_now("duplicate")) check_feed(p, frame, start, finish, error_seen);
  endtask

  task automatic check_feed(int p, bytes_t frame, time start, time finish, bit error_seen);
    port_cfg_t cfg = held_use[p] ? held_cfg[p] : (p == 0) ? cfg_a : cfg_b;
    Datagram   datagram;
    int        length;
    int        udp_length;
    int        sequence_number;
    int        full;

    if (expected[p].size() == 0) begin
      check(1'b0, "unexpected_frame", $sformatf("port %0d, %0d bytes", p, frame.size()));
      return;
    end
    datagram = expected[p][0];

    // A datagram that may have been discarded is taken only by an exact match.
    if (datagram.optional && !payload_matches(frame, datagram)) begin
      void'(expected[p].pop_front());
      optional_skipped[p]++;
      if (expected[p].size() == 0) begin
        check(1'b0, "unexpected_frame", $sformatf("port %0d, %0d bytes", p, frame.size()));
        return;
      end
      datagram = expected[p][0];
    end

    length   = datagram.payload.size();
    full     = 8 + ((42 + length < 60) ? 60 : 42 + length) + 4;

    // a frame cut by a transmit-domain reset
    if (allow_truncated && frame.size() < full) begin
      truncated_seen[p]++;
      if (corrupt_now("truncated")) frame[0] ^= 8'h01;
      check(preamble_ok(frame), "truncated_prefix", $sformatf("port %0d", p));
      check_gap(p, start, finish);
      return;
    end
    void'(expected[p].pop_front());
    frame_bytes[p] = frame.size();

    // planted faults
    if (corrupt_now("preamble")) frame[3] ^= 8'h01;
    if (corrupt_now("fcs"))      frame[full - 1] ^= 8'h01;
    if (corrupt_now("dstmac"))   frame[8] ^= 8'h01;
    if (corrupt_now("ipsum"))    frame[8 + 24] ^= 8'h01;
    if (corrupt_now("udpsum"))   frame[8 + 40] ^= 8'h01;
    if (corrupt_now("payload"))  frame[8 + 42 + length - 1] ^= 8'h01;
    if (corrupt_now("ttl"))      frame[8 + 22] ^= 8'h01;
    if (corrupt_now("udplen"))   frame[8 + 39] ^= 8'h01;
    if (length < 18 && corrupt_now("pad")) frame[8 + 42 + length] ^= 8'h01;
    if (p == 1 && corrupt_now("skew")) start += TX_PERIOD;

    check(preamble_ok(frame), "preamble", $sformatf("port %0d", p));
    check(!error_seen, "tx_er", $sformatf("port %0d", p));
    check(frame.size() == full, "frame_length",
          $sformatf("port %0d %0d bytes, expected %0d", p, frame.size(), full));
    if (frame.size() != full) return;
    check(fcs_ok(frame), "fcs", $sformatf("port %0d", p));

    // Ethernet
    begin
      logic [47:0] dst = {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]};
      logic [47:0] src = {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]};
      check(dst == cfg.dst_mac && src == cfg.src_mac && frame[20] == 8'h08 && frame[21] == 8'h00,
            "ethernet", $sformatf("port %0d dst %h src %h", p, dst, src));
    end

    // IPv4
    begin
      int ip = 22;
      check(frame[ip] == 8'h45 && frame[ip+1] == 8'h00 &&
            {frame[ip+2], frame[ip+3]} == 16'(28 + length) &&
            {frame[ip+4], frame[ip+5], frame[ip+6], frame[ip+7]} == 32'h0000_4000 &&
            frame[ip+8] == cfg.ttl && frame[ip+9] == 8'd17 &&
            {frame[ip+12], frame[ip+13], frame[ip+14], frame[ip+15]} == cfg.src_ip &&
            {frame[ip+16], frame[ip+17], frame[ip+18], frame[ip+19]} == cfg.dst_ip,
            "ipv4_fields", $sformatf("port %0d", p));
      check(ones_sum(frame, ip, 20, 0) == 16'hFFFF, "ipv4_checksum", $sformatf("port %0d", p));
    end

    // UDP
    begin
      int udp = 42;
      int sum;
      udp_length = 8 + length;
      check({frame[udp], frame[udp+1]} == cfg.src_port && {frame[udp+2], frame[udp+3]} == cfg.dst_port &&
            {frame[udp+4], frame[udp+5]} == 16'(udp_length), "udp_fields", $sformatf("port %0d", p));
      sum = int'(cfg.src_ip[31:16]) + int'(cfg.src_ip[15:0]) + int'(cfg.dst_ip[31:16]) +
            int'(cfg.dst_ip[15:0]) + 17 + udp_length;
      sum = ones_sum(frame, udp, udp_length, sum);
      check(sum == 16'hFFFF, "udp_checksum", $sformatf("port %0d sum %h", p, sum));
      check({frame[udp+6], frame[udp+7]} != 16'h0000, "udp_checksum_nonzero", $sformatf("port %0d", p));
    end

    // payload and pad
    begin
      bit same = 1'b1;
      bit pad_zero = 1'b1;
      for (int i = 0; i < length; i++) if (frame[50 + i] != datagram.payload[i]) same = 1'b0;
      for (int i = 50 + length; i < full - 4; i++) if (frame[i] != 8'h00) pad_zero = 1'b0;
      sequence_number = {frame[50], frame[51], frame[52], frame[53]};
      numbers_seen[p].push_back(sequence_number);
      check(same, "payload", $sformatf("port %0d sequence %0d, expected %0d", p, sequence_number,
                                       datagram.sequence_number));
      check(pad_zero, "pad", $sformatf("port %0d", p));
    end

    // A and B start in the same cycle
    if (last_sequence[1-p] == sequence_number)
      check(last_start[1-p] == start, "ab_start",
            $sformatf("sequence %0d skew %0t ps", sequence_number, start - last_start[1-p]));
    last_sequence[p] = sequence_number;
    last_start[p]    = start;

    check_gap(p, start, finish);
  endtask

  bytes_t management_expected[$];
  int     management_lengths[] = '{1, 14, 59, 60, 61, 200, 1514};

  task automatic check_management(bytes_t frame, time start, time finish, bit error_seen);
    bytes_t data;
    int     full;
    if (management_expected.size() == 0) begin
      check(1'b0, "unexpected_frame", "management");
      return;
    end
    data = management_expected.pop_front();
    full = 8 + ((data.size() < 60) ? 60 : data.size()) + 4;
    if (corrupt_now("mgmt_fcs")) frame[full - 2] ^= 8'h10;
    if (corrupt_now("mgmt_payload")) frame[8] ^= 8'h01;
    check(preamble_ok(frame), "preamble", "management");
    check(!error_seen, "tx_er", "management");
    check(frame.size() == full, "frame_length",
          $sformatf("management %0d bytes, expected %0d", frame.size(), full));
    if (frame.size() != full) return;
    check(fcs_ok(frame), "fcs", "management");
    begin
      bit same = 1'b1;
      bit pad_zero = 1'b1;
      foreach (data[i]) if (frame[8 + i] != data[i]) same = 1'b0;
      for (int i = 8 + data.size(); i < full - 4; i++) if (frame[i] != 8'h00) pad_zero = 1'b0;
      check(same, "payload", "management");
      check(pad_zero, "pad", "management");
    end
    check_gap(2, start, finish);
  endtask

  // ==========================================================================
  // Gray counts
  // ==========================================================================
  // Each crossing count may move by one bit per cycle of its own clock,
  // resets included. Neither synchronizer of the pair has a reset.
  logic [3:0] write_gray_last  = '0;
  logic [3:0] retire_gray_last = '0;

  function automatic void check_gray_step(string count, logic [3:0] last, logic [3:0] now);
    if (now !== last)
      check($countones(now ^ last) == 1, "gray_step", $sformatf("%s %b to %b", count, last, now));
  endfunction

  always @(posedge core_clk) begin
    check_gray_step("descriptor write count", write_gray_last, dut.write_gray);
    write_gray_last = dut.write_gray;
  end

  always @(posedge tx_clk) begin
    check_gray_step("retire count", retire_gray_last, dut.retire_gray);
    retire_gray_last = dut.retire_gray;
  end

  logic [3:0] write_gray_last3  = '0;
  logic [3:0] retire_gray_last3 = '0;

  always @(posedge core_clk) begin
    check_gray_step("pair 3 descriptor write count", write_gray_last3, dut3.write_gray);
    write_gray_last3 = dut3.write_gray;
  end

  always @(posedge tx_clk) begin
    check_gray_step("pair 3 retire count", retire_gray_last3, dut3.retire_gray);
    retire_gray_last3 = dut3.retire_gray;
  end

  // ==========================================================================
  // Packer word counts
  // ==========================================================================
  // The words of each closed datagram are kept here by descriptor index, as
  // the packer's words RAM keeps them. Sampled at the falling edge, when the
  // packer's registers and decodes have settled.
  int unsigned closed_words [8];
  bit          closed_seen [8];
  bit          retired_last_cycle  = 1'b0;
  int unsigned words_last_retired  = 0;
  int          consecutive_retires = 0;
  int          same_cycle_closes   = 0;
  int          empty_queue_closes  = 0;
  time         close_edge          = 0;

  always @(negedge core_clk) begin
    int unsigned outstanding;
    logic [2:0]  retire_index;
    outstanding  = 0;
    retire_index = dut.packer.retired[2:0];

    // used words and retire word count while running; the write count steps
    // a cycle after the close, with the descriptor write
    if (dut.packer.run_state == 2'd2) begin
      for (logic [3:0] i = dut.packer.retired;
           i != 4'(dut.packer.write_count + 4'(dut.packer.descriptor_write)); i++)
        outstanding += closed_words[i[2:0]];
      check(dut.packer.used == 11'(outstanding), "buffer_words",
            $sformatf("used %0d, closed and unretired %0d", dut.packer.used, outstanding));
      if (closed_seen[retire_index])
        check(dut.packer.retire_words == 9'(closed_words[retire_index]), "retire_words",
              $sformatf("index %0d, %0d words, closed with %0d", retire_index,
                        dut.packer.retire_words, closed_words[retire_index]));
    end

    // coverage
    if (dut.packer.retiring && retired_last_cycle && closed_words[retire_index] != words_last_retired)
      consecutive_retires++;
    if (dut.packer.closing && dut.packer.run_state == 2'd2 &&
        dut.packer.retired_next == dut.packer.write_count) begin
      if (dut.packer.retiring) same_cycle_closes++;
      else                     empty_queue_closes++;
    end
    retired_last_cycle = dut.packer.retiring;
    words_last_retired = closed_words[retire_index];

    if (dut.packer.closing) begin
      close_edge = $time + CORE_HALF;
      closed_words[dut.packer.write_count[2:0]] = (int'(dut.packer.length) + 3) / 4;
      closed_seen[dut.packer.write_count[2:0]]  = 1'b1;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic tx_cycles(int n);
    repeat (n) @(posedge tx_clk);
  endtask

  function automatic int outstanding_descriptors();
    return int'(4'(dut.packer.write_count - dut.packer.retired));
  endfunction

  // most descriptors outstanding on each pair since the last clear
  int peak_outstanding [2] = '{0, 0};

  always @(negedge core_clk) begin
    int pair0;
    int pair3;
    pair0 = outstanding_descriptors();
    pair3 = int'(4'(dut3.packer.write_count - dut3.packer.retired));
    if (pair0 > peak_outstanding[0]) peak_outstanding[0] = pair0;
    if (pair3 > peak_outstanding[1]) peak_outstanding[1] = pair3;
  end

  // Falling core edges until the packer closes or retires, at most 5,000.
  task automatic wait_packer(bit retire, output int cycles);
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!(retire ? dut.packer.retiring : dut.packer.closing) && cycles < 5000);
    check(cycles < 5000, "lost_datagram", retire ? "no retire" : "no close");
  endtask

  // Waits until every queued datagram has left both ports, or fails.
  task automatic wait_sent(string name = "lost_datagram", int limit_us = 400);
    time limit = $time + time'(limit_us) * 1000000;
    while ((beats.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0 ||
            in_frame[0] || in_frame[1]) && $time < limit)
      tx_cycles(16);
    check(beats.size() == 0 && expected[0].size() == 0 && expected[1].size() == 0, name,
          $sformatf("beats %0d, expected A %0d B %0d", beats.size(), expected[0].size(),
                    expected[1].size()));
    beats.delete();
    expected[0].delete();
    expected[1].delete();
    tx_cycles(40);
  endtask

  // Stimulus from tasks changes 1 ps after an edge, never on it.
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    core_cycles(4);
    #1 core_rst = 1'b0;
  endtask

  // Moves the driver and monitors to another pair, each keeping its own
  // packet sequence, once both pairs are idle.
  task automatic select_pair(int pair);
    wait_sent();
    sequence_of[(target == 3) ? 1 : 0] = next_sequence;
    target        = pair;
    next_sequence = sequence_of[(pair == 3) ? 1 : 0];
    skip_gap      = '{1'b1, 1'b1, skip_gap[2]};
    last_sequence = '{-1, -1};
    tx_cycles(20);
  endtask

  // The power reset comes with the core and transmit resets, as the board
  // reset does, and the core reset is released last.
  task automatic pulse_power_reset();
    @(posedge core_clk);
    #1;
    power_rst = 1'b1;
    core_rst  = 1'b1;
    tx_rst    = 1'b1;
    core_cycles(6);
    #1 tx_rst = 1'b0;
    core_cycles(2);
    #1 power_rst = 1'b0;
    core_cycles(3);
    #1 core_rst = 1'b0;
    sequence_of   = '{0, 0};
    next_sequence = 0;
  endtask

  // The restart entry, one beat of six bytes with last and close set, and
  // the copies expected of it, then one ordinary datagram that must follow
  // them.
  task automatic queue_restart(int copies, output Datagram follower);
    Datagram datagram;
    beat_t   beat;
    bytes_t  entry = {8'hA0, 8'h85, 8'h80, 8'h85, 8'h81, 8'h80};
    beat.data  = '0;
    foreach (entry[i]) beat.data[63 - 8*i -: 8] = entry[i];
    beat.bytes = 4'd6;
    beat.last  = 1'b1;
    beat.close = 1'b1;
    beat.tid   = 7'd5;
    // +corrupt=restart_split sends the entry as two beats
    if (corrupt_now("restart_split")) begin
      beat_t head = beat;
      head.bytes = 4'd3;
      head.last  = 1'b0;
      head.close = 1'b0;
      beats.push_back(head);
      beat.data  = {beat.data[39:0], 24'h0};
      beat.bytes = 4'd3;
    end
    beats.push_back(beat);
    for (int c = 0; c < copies; c++) begin
      datagram = new;
      datagram.sequence_number = next_sequence;
      datagram.payload = {8'(next_sequence >> 24), 8'(next_sequence >> 16),
                          8'(next_sequence >> 8), 8'(next_sequence), 8'hC0, 8'h85, 8'h81, entry};
      next_sequence++;
      for (int p = 0; p < 2; p++) expected[p].push_back(datagram);
    end
    follower = queue_datagram(3, 1, 21);
  endtask

  task automatic pulse_tx_reset(int cycles = 4);
    @(posedge tx_clk);
    #1 tx_rst = 1'b1;
    tx_cycles(cycles);
    #1 tx_rst = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_single();
    Datagram datagram;
    begin_test("single_datagrams");
    datagram = queue_datagram(1, 3, 3);
    wait_sent();
    datagram = queue_datagram(1, 21, 21);
    wait_sent();
    datagram = queue_datagram(2, 1, 1);
    wait_sent();
    // a producer that breaks the largest-datagram limit
    if (corrupt_now("oversize")) begin
      datagram = queue_datagram(65, 22, 22);
      wait_sent();
    end
    end_test();
  endtask

  // Closing beat to first TX_EN at the pins of an idle port.
  task automatic test_latency();
    Datagram datagram;
    time     latency;
    begin_test("latency_idle_port");
    tx_cycles(50);
    first_rise[0] = 0;
    first_rise[1] = 0;
    datagram = queue_datagram(8, 21, 21);
    wait_sent();
    latency = first_rise[0] - close_time;
    if (corrupt_now("latency")) latency += 1000000;
    $display("  close to first preamble bit: %0t ps (%0d tx cycles)", latency, latency / TX_PERIOD);
    check(latency > 0 && latency < 1000000, "latency_bound", $sformatf("%0t ps", latency));
    check(first_rise[0] == first_rise[1], "ab_start", "latency run");
    end_test();
  endtask

  task automatic test_back_to_back();
    Datagram datagram;
    begin_test("back_to_back_random");
    stall_percent = 20;
    minimum_gap[0] = 1000;
    for (int i = 0; i < 40; i++)
      datagram = queue_datagram($urandom_range(1, 24), 1, 21, $urandom_range(1, 8));
    wait_sent();
    stall_percent = 0;
    $display("  minimum gap port A: %0d bytes", minimum_gap[0]);
    check(minimum_gap[0] == 12, "line_rate_gap", $sformatf("minimum gap %0d", minimum_gap[0]));
    end_test();
  endtask

  // Eight worst-case entries a datagram, as fast as the port takes them.
  task automatic test_rate();
    Datagram datagram;
    time     begin_time;
    time     end_time;
    real     updates_per_second;
    int      datagrams = 60;
    begin_test("rate_eight_entry_datagrams");
    for (int i = 0; i < datagrams; i++) datagram = queue_datagram(8, 21, 21);
    @(posedge in_frame[0]);
    begin_time = $time;
    wait_sent();
    end_time = last_end[0];
    updates_per_second = real'(8 * datagrams) / (real'(end_time - begin_time + 12 * TX_PERIOD) * 1.0e-12);
    if (corrupt_now("rate")) updates_per_second = 3.9e6;
    $display("  %0d datagrams of 8 x 21-byte entries: %.3f M updates/s", datagrams,
             updates_per_second / 1.0e6);
    check(updates_per_second >= 4.0e6, "update_rate", $sformatf("%.3f M/s", updates_per_second / 1.0e6));
    end_test();
  endtask

  task automatic test_backpressure();
    Datagram datagram;
    int      most_outstanding = 0;
    begin_test("full_buffer_backpressure");
    ready_low_cycles = 0;
    for (int i = 0; i < 10; i++) datagram = queue_datagram(64, 21, 21);
    while (beats.size() > 0) begin
      core_cycles(1);
      if (outstanding_descriptors() > most_outstanding) most_outstanding = outstanding_descriptors();
    end
    wait_sent();
    $display("  ent_ready low for space for %0d cycles, at most %0d largest datagrams held",
             ready_low_cycles, most_outstanding);
    check(ready_low_cycles > 0, "backpressure_seen");
    check(most_outstanding == 4, "four_largest_held", $sformatf("%0d", most_outstanding));
    end_test();
  endtask

  task automatic test_descriptor_limit();
    Datagram datagram;
    int      most_outstanding = 0;
    begin_test("descriptor_fifo_full");
    for (int i = 0; i < 40; i++) datagram = queue_datagram(1, 1, 4);
    while (beats.size() > 0) begin
      core_cycles(1);
      if (outstanding_descriptors() > most_outstanding) most_outstanding = outstanding_descriptors();
    end
    wait_sent();
    $display("  at most %0d descriptors outstanding", most_outstanding);
    check(most_outstanding == 8, "descriptor_limit", $sformatf("%0d", most_outstanding));
    end_test();
  endtask

  // The last two payload bytes are chosen so that port A's UDP sum is zero.
  task automatic test_udp_zero();
    Datagram datagram;
    bytes_t  probe;
    bytes_t  tail;
    int      sum;
    begin_test("udp_checksum_zero");
    // build a payload of odd entry length so the tail word is aligned
    datagram = new;
    probe = {8'(next_sequence >> 24), 8'(next_sequence >> 16), 8'(next_sequence >> 8),
             8'(next_sequence), 8'hC0, 8'h81, 8'h81};
    for (int i = 0; i < 9; i++) probe.push_back(8'($urandom));
    // entry of 9 + 2 bytes, payload 18 bytes
    sum = pseudo_sum(cfg_a, 8 + 18);
    sum = ones_sum(probe, 0, 16, sum);
    sum = 16'hFFFF - sum;
    tail = {8'(sum >> 8), 8'(sum)};
    begin
      beat_t beat;
      bytes_t entry = {probe[7:15], tail};
      datagram.payload = {probe, tail};
      datagram.sequence_number = next_sequence;
      next_sequence++;
      while (entry.size() > 0) begin
        int size = (entry.size() > 8) ? 8 : entry.size();
        beat.data = '0;
        for (int i = 0; i < size; i++) beat.data[63 - 8*i -: 8] = entry.pop_front();
        beat.bytes = 4'(size);
        beat.last  = (entry.size() == 0);
        beat.close = beat.last;
        beat.tid   = 7'd1;
        beats.push_back(beat);
      end
      expected[0].push_back(datagram);
      expected[1].push_back(datagram);
    end
    wait_sent();
    end_test();
  endtask

  // A transmit-domain reset in mid-frame sends the datagram again.
  task automatic test_tx_reset();
    Datagram datagram;
    int      before_a;
    time     release_time;
    begin_test("tx_reset_mid_frame");
    truncated_seen = '{0, 0, 0};
    before_a = frames_seen[0];
    allow_truncated = 1'b1;
    if (corrupt_now("reset_idle")) pulse_tx_reset(5);
    for (int i = 0; i < 3; i++) datagram = queue_datagram(64, 21, 21);
    @(posedge in_frame[0]);
    tx_cycles(400);
    if (corrupt != "reset_idle") pulse_tx_reset(5);
    release_time = $time;
    first_rise[0] = 0;
    wait_sent();
    allow_truncated = 1'b0;
    $display("  reset release to first TX_EN: %0d tx cycles", (first_rise[0] - release_time) / TX_PERIOD);
    check(truncated_seen[0] == 1 && truncated_seen[1] == 1, "one_truncated_frame",
          $sformatf("A %0d B %0d", truncated_seen[0], truncated_seen[1]));
    check(frames_seen[0] - before_a == 4, "resent_once", $sformatf("%0d frames", frames_seen[0] - before_a));
    if (corrupt_now("tx_reset_number")) last_sequence[0]++;
    check(last_sequence[0] == datagram.sequence_number && datagram.sequence_number > 3,
          "sequence_through_tx_reset",
          $sformatf("last %0d, expected %0d", last_sequence[0], datagram.sequence_number));
    check(first_rise[0] - release_time <= 24 * TX_PERIOD, "first_cycle_after_tx_reset",
          $sformatf("%0t ps", first_rise[0] - release_time));
    end_test();
  endtask

  // A transmit-domain reset swept across the end of a frame. Every datagram
  // must arrive whole exactly once, whether the reset cut it or not.
  task automatic test_tx_reset_sweep();
    Datagram datagram;
    int      cut = 0;
    begin_test("tx_reset_frame_end_sweep");
    allow_truncated = 1'b1;
    for (int offset = -6; offset <= 6; offset++) begin
      truncated_seen = '{0, 0, 0};
      datagram = queue_datagram(1, 4, 4);
      @(posedge in_frame[0]);
      // 72 bytes on the wire, the monitor starts one cycle in
      tx_cycles(71 + offset - (corrupt_now("sweep_early") || corrupt == "sweep_early" ? 30 : 0));
      pulse_tx_reset(3);
      wait_sent();
      cut += truncated_seen[0];
    end
    allow_truncated = 1'b0;
    $display("  %0d of 13 resets cut a frame", cut);
    check(cut > 0 && cut < 13, "sweep_spans_frame_end", $sformatf("%0d cut", cut));
    end_test();
  endtask

  // A transmit-domain reset on every cycle of a datagram's tail, from four
  // cycles before its last payload byte leaves the pins to four cycles after
  // its last FCS byte, for a padded and an unpadded frame. The reset is
  // asserted a quarter period after the tx_clk edge that lies the offset in
  // cycles after the edge on which TX_EN rose, so byte number offset is the
  // last to leave, unless the MACs' last output stage already holds the next
  // one, which has no reset and leaves too. A second datagram waits behind
  // the first. Both must arrive whole exactly once on A and on B, and the
  // first is cut exactly when the reset comes before its last FCS byte has
  // entered that stage, one cycle before it leaves.
  task automatic tail_sweep(int entries, int entry_length, string what);
    Datagram datagram;
    Datagram follower;
    int      header;
    int      last_payload;
    int      last_fcs;
    int      shift;
    int      cut [2];
    time     start;
    time     target_time;
    header       = 8 + 42 + 7;
    last_payload = header + entries * entry_length - 1;
    last_fcs     = 8 + ((header - 8 + entries * entry_length < 60) ? 60 : header - 8 + entries * entry_length) + 3;
    shift        = (corrupt_now("tail_early") || corrupt == "tail_early") ? 30 : 0;
    cut          = '{0, 0};
    for (int offset = last_payload - 4; offset <= last_fcs + 4; offset++) begin
      int before_frames [2];
      int before_cut [2];
      before_frames = '{frames_seen[0], frames_seen[1]};
      before_cut    = '{truncated_seen[0], truncated_seen[1]};
      datagram = queue_datagram(entries, entry_length, entry_length);
      follower = queue_datagram(entries, entry_length, entry_length);
      @(posedge in_frame[0]);
      start       = $time - TX_HALF - SAMPLE;
      target_time = start + time'(offset - shift) * TX_PERIOD + TX_PERIOD / 4;
      if (target_time > $time) #(target_time - $time);
      tx_rst = 1'b1;
      tx_cycles(3);
      #1 tx_rst = 1'b0;
      wait_sent();

      // a frame sent again starts within a gap of the one before
      begin
        int idle = 0;
        while (idle < 64) begin
          tx_cycles(1);
          idle = (in_frame[0] || in_frame[1]) ? 0 : idle + 1;
        end
      end

      for (int p = 0; p < 2; p++) begin
        int whole;
        int cuts;
        cuts  = truncated_seen[p] - before_cut[p];
        whole = frames_seen[p] - before_frames[p] - cuts;
        cut[p] += cuts;
        check(whole == 2, "tail_whole_once",
              $sformatf("%s port %0d offset %0d, %0d frames whole for 2 datagrams", what, p, offset, whole));
        check(cuts == ((offset < last_fcs - 1) ? 1 : 0), "tail_cut_at_pins",
              $sformatf("%s port %0d offset %0d, %0d cut, last FCS byte %0d", what, p, offset, cuts, last_fcs));
      end
    end
    $display("  %s: offsets %0d to %0d (last payload byte %0d, last FCS byte %0d), A %0d cut, B %0d cut",
             what, last_payload - 4, last_fcs + 4, last_payload, last_fcs, cut[0], cut[1]);
  endtask

  task automatic test_tx_reset_tail();
    begin_test("tx_reset_tail_sweep");
    select_pair(0);
    allow_truncated = 1'b1;
    truncated_seen  = '{0, 0, 0};
    tail_sweep(1, 4, "padded frame");
    tail_sweep(8, 21, "unpadded frame");
    allow_truncated = 1'b0;
    end_test();
  endtask

  // The descriptor FIFO stands at 5 on both sides when the channel resets.
  task automatic test_chan_reset_case4();
    Datagram datagram;
    int      frames_before;
    time     release_time;
    time     accept_time;
    begin_test("chan_reset_pointers_at_5");
    pulse_core_reset();
    begin
      int waited = 0;
      while ((dut.packer.flush_request || dut.packer.run_state != 2'd2) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      check(waited < 20000, "accepted_after_reset", "core reset");
    end
    core_cycles(10);
    repeat ((13 - int'(dut.packer.write_count[2:0])) % 8) datagram = queue_datagram(2, 1, 21);
    wait_sent();
    begin
      logic [2:0] position = corrupt_now("case4_state") ? 3'd6 : 3'd5;
      check(dut.packer.write_count[2:0] == position && dut.reader.retire[2:0] == position,
            "case4_state", $sformatf("write %0d retire %0d", dut.packer.write_count, dut.reader.retire));
    end
    frames_before = frames_seen[0];
    // new datagram presented in the first cycle after the reset
    @(posedge core_clk);
    #1 chan_rst = 1'b1;
    if (!corrupt_now("late_access")) datagram = queue_datagram(3, 1, 21);
    core_cycles(3);
    #1 chan_rst = 1'b0;
    release_time = $time;
    @(posedge core_clk);
    check(ent_valid, "first_cycle_access_presented");
    if (beats.size() == 0) datagram = queue_datagram(3, 1, 21);
    // The transmit side must have raised and dropped its flush acknowledge
    // before any accept. It can still be high from the reset itself.
    begin
      bit acknowledged = 1'b0;
      bit released     = 1'b0;
      int waited = 0;
      while (!(ent_valid && ent_ready) && waited < 20000) begin
        if (dut.reader.flush_acknowledge) acknowledged = 1'b1;
        else if (acknowledged)            released     = 1'b1;
        @(posedge core_clk);
        waited++;
      end
      check(waited < 20000, "accepted_after_reset");
      accept_time = $time;
      $display("  first entry accepted %0d core cycles after release",
               (accept_time - release_time) / (2 * CORE_HALF));
      check(acknowledged && released, "no_accept_in_flush",
            $sformatf("acknowledge raised %0d dropped %0d", acknowledged, released));
    end
    wait_sent();
    tx_cycles(2000);
    check(frames_seen[0] - frames_before == 1, "no_old_datagram_resent",
          $sformatf("%0d frames", frames_seen[0] - frames_before));
    check(last_sequence[0] == datagram.sequence_number && datagram.sequence_number > 0,
          "sequence_through_channel_reset",
          $sformatf("%0d, expected %0d", last_sequence[0], datagram.sequence_number));
    end_test();
  endtask

  // Datagrams queued behind the one in progress are discarded.
  task automatic test_chan_reset_queued();
    Datagram datagram;
    int      frames_before;
    int      in_progress;
    int      queued;
    begin_test("chan_reset_with_queue");
    for (int i = 0; i < 4; i++) datagram = queue_datagram(64, 21, 21);
    while (beats.size() > 0) core_cycles(1);
    core_cycles(20);
    wait (in_frame[0]);
    tx_cycles(100);
    check(in_frame[0] && expected[0].size() >= (corrupt_now("queue_state") ? 9 : 2), "reset_with_queue_state",
          $sformatf("%0d queued", expected[0].size()));
    frames_before = frames_seen[0];
    in_progress   = expected[0][0].sequence_number;
    queued        = expected[0].size();
    @(posedge core_clk);
    #1 chan_rst = 1'b1;
    core_cycles(3);
    #1 chan_rst = 1'b0;
    // Only the frame in progress is still due. The discarded datagrams keep
    // their numbers, so the next one leaves a gap.
    while (expected[0].size() > 1) void'(expected[0].pop_back());
    while (expected[1].size() > 1) void'(expected[1].pop_back());
    datagram = queue_datagram(2, 1, 21);
    wait_sent();
    tx_cycles(2000);
    check(frames_seen[0] - frames_before == 2, "queued_discarded",
          $sformatf("%0d frames", frames_seen[0] - frames_before));
    check(last_sequence[0] == in_progress + queued && last_sequence[1] == in_progress + queued,
          "sequence_gap_after_flush",
          $sformatf("frame in progress %0d, %0d discarded, next %0d", in_progress, queued - 1,
                    last_sequence[0]));
    end_test();
  endtask

  task automatic test_core_reset();
    Datagram datagram;
    int      in_progress;
    int      queued;
    begin_test("core_reset_mid_traffic");
    for (int i = 0; i < 4; i++) datagram = queue_datagram(64, 21, 21);
    while (beats.size() > 0) core_cycles(1);
    wait (in_frame[0]);
    tx_cycles(50);
    in_progress = expected[0][0].sequence_number;
    queued      = expected[0].size();
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    while (expected[0].size() > 1) void'(expected[0].pop_back());
    while (expected[1].size() > 1) void'(expected[1].pop_back());
    // presented through the reset and in the first cycle after it
    datagram = queue_datagram(5, 1, 21);
    core_cycles(3);
    #1 core_rst = 1'b0;
    @(posedge core_clk);
    check(ent_valid, "first_cycle_access_presented", "core reset");
    wait_sent();
    check(queued > 1 && last_sequence[0] == in_progress + queued &&
          datagram.sequence_number == in_progress + queued, "sequence_through_core_reset",
          $sformatf("frame in progress %0d, %0d discarded, next %0d", in_progress, queued - 1,
                    last_sequence[0]));
    end_test();
  endtask

  task automatic test_ports_disabled();
    Datagram datagram;
    int      before_a;
    int      before_b;
    int      datagrams_before;
    begin_test("disabled_ports");
    // A disabled, B alone
    cfg_a.enable = 1'b0;
    tx_cycles(20);
    before_a = frames_seen[0];
    before_b = frames_seen[1];
    expect_port = '{1'b0, 1'b1};
    for (int i = 0; i < 3; i++) datagram = queue_datagram(4, 1, 21);
    wait_sent();
    check(frames_seen[0] == before_a && frames_seen[1] == before_b + 3, "single_port",
          $sformatf("A %0d B %0d", frames_seen[0] - before_a, frames_seen[1] - before_b));
    // both disabled, datagrams retire unsent
    cfg_b.enable = 1'b0;
    tx_cycles(20);
    expect_port = '{1'b0, 1'b0};
    core_cycles(200);
    datagrams_before = int'(cnt_datagrams);
    for (int i = 0; i < 3; i++) datagram = queue_datagram(4, 1, 21);
    while (beats.size() > 0) core_cycles(1);
    core_cycles(400);
    check(frames_seen[0] == before_a && frames_seen[1] == before_b + 3, "both_disabled_silent");
    check(int'(cnt_datagrams) == datagrams_before + 3, "both_disabled_retired",
          $sformatf("%0d", int'(cnt_datagrams) - datagrams_before));
    // new addresses while disabled
    cfg_a.dst_mac  = 48'h01_00_5E_7F_00_01;
    cfg_a.src_ip   = 32'hC0A8_0101;
    cfg_a.dst_ip   = 32'hEF01_0203;
    cfg_a.src_port = 16'd31000;
    cfg_a.dst_port = 16'd31001;
    cfg_a.ttl      = 8'd3;
    core_cycles(2);
    cfg_a.enable = 1'b1;
    cfg_b.enable = 1'b1;
    tx_cycles(20);
    expect_port = '{1'b1, 1'b1};
    for (int i = 0; i < 3; i++) datagram = queue_datagram(4, 1, 21);
    wait_sent();
    end_test();
  endtask

  // A disable in the middle of a frame acts at the next datagram, so the
  // frame completes with the header it started with, even when a field is
  // written while the port is disabled, before the frame has ended.
  task automatic test_disable_mid_frame();
    Datagram   datagram;
    int        before_a;
    port_cfg_t restore;
    begin_test("disable_mid_frame");
    restore     = cfg_a;
    held_cfg[0] = cfg_a;
    held_use[0] = 1'b1;
    before_a    = frames_seen[0];
    datagram = queue_datagram(64, 21, 21);
    wait (tx_ctl[0] === 1'b1);
    tx_cycles(30);
    cfg_a.enable = 1'b0;
    tx_cycles(6);
    cfg_a.ttl      = 8'd9;
    cfg_a.dst_port = 16'd999;
    cfg_a.src_ip   = 32'h0A0B_0C0D;
    wait_sent();
    check(frames_seen[0] - before_a == 1, "frame_completed_after_disable",
          $sformatf("%0d frames", frames_seen[0] - before_a));
    held_use[0] = 1'b0;
    cfg_a = restore;
    cfg_a.enable = 1'b0;
    tx_cycles(20);
    cfg_a.enable = 1'b1;
    tx_cycles(20);
    end_test();
  endtask

  task automatic test_counters();
    Datagram datagram;
    begin_test("counters");
    pulse_tx_reset(4);
    tx_cycles(20);
    for (int i = 0; i < 5; i++) datagram = queue_datagram(3, 1, 21);
    wait_sent();
    cfg_b.enable = 1'b0;
    tx_cycles(20);
    expect_port = '{1'b1, 1'b0};
    for (int i = 0; i < 2; i++) datagram = queue_datagram(3, 1, 21);
    wait_sent();
    core_cycles(100);
    begin
      int expect_b = corrupt_now("count") ? 6 : 5;
      check(cnt_datagrams == 7 && cnt_frames_a == 7 && cnt_frames_b == 32'(expect_b), "counters",
            $sformatf("datagrams %0d A %0d B %0d", cnt_datagrams, cnt_frames_a, cnt_frames_b));
    end
    cfg_b.enable = 1'b1;
    expect_port = '{1'b1, 1'b1};
    tx_cycles(20);
    end_test();
  endtask

  // Short datagrams queued behind a long frame are retired unsent once both
  // ports are disabled, one every two tx_clk cycles, so the packer retires
  // descriptors of different word counts in consecutive core cycles. Each
  // round orders the seven word counts differently.
  task automatic test_unsent_burst();
    Datagram datagram;
    int      entries [3][7] = '{'{7, 6, 5, 4, 3, 2, 1}, '{1, 2, 3, 4, 5, 6, 7}, '{7, 1, 6, 2, 5, 3, 4}};
    int      datagrams_before;
    int      most_outstanding = 0;
    begin_test("unsent_retire_burst");
    consecutive_retires = 0;
    core_cycles(100);
    datagrams_before = int'(cnt_datagrams);
    foreach (entries[round]) begin
      expect_port = '{1'b1, 1'b1};
      datagram = queue_datagram(64, 21, 21);
      expect_port = '{1'b0, 1'b0};
      foreach (entries[round][k]) datagram = queue_datagram(entries[round][k], 21, 21);
      expect_port = '{1'b1, 1'b1};
      begin
        int waited = 0;
        while (tx_ctl[0] !== 1'b1 && waited < 20000) begin
          tx_cycles(1);
          waited++;
        end
      end
      tx_cycles(30);
      if (!(corrupt_now("burst_ports_enabled") || corrupt == "burst_ports_enabled")) begin
        cfg_a.enable = 1'b0;
        cfg_b.enable = 1'b0;
      end
      wait (!in_frame[0]);
      check(outstanding_descriptors() >= (corrupt_now("burst_queue_state") ? 9 : 7), "burst_queued",
            $sformatf("%0d outstanding", outstanding_descriptors()));
      wait_sent();
      begin
        int waited = 0;
        while (dut.packer.retired != dut.packer.write_count && waited < 1000) begin
          core_cycles(1);
          waited++;
        end
        check(waited < 1000, "burst_retired", "queue not retired");
      end
      cfg_a.enable = 1'b1;
      cfg_b.enable = 1'b1;
      tx_cycles(20);
    end
    core_cycles(100);
    $display("  %0d consecutive-cycle retires of different word counts", consecutive_retires);
    check(consecutive_retires > 0, "consecutive_retires_seen");
    check(int'(cnt_datagrams) - datagrams_before == (corrupt_now("burst_count") ? 25 : 24), "burst_retired",
          $sformatf("%0d datagrams", int'(cnt_datagrams) - datagrams_before));

    // The whole buffer is free again, so with the reader held in reset
    // exactly four of the largest datagrams are taken.
    @(posedge tx_clk);
    #1 tx_rst = 1'b1;
    for (int i = 0; i < 6; i++) datagram = queue_datagram(64, 21, 21);
    repeat (3000) begin
      core_cycles(1);
      if (outstanding_descriptors() > most_outstanding) most_outstanding = outstanding_descriptors();
    end
    @(posedge tx_clk);
    #1 tx_rst = 1'b0;
    wait_sent();
    $display("  %0d largest datagrams held after the bursts", most_outstanding);
    check(most_outstanding == 4, "four_largest_after_burst", $sformatf("%0d", most_outstanding));
    end_test();
  endtask

  // A close in the core cycle in which the packer retires the last
  // outstanding descriptor writes the words RAM entry that the retire word
  // count loads in that cycle. The close of the second datagram is swept
  // around the retire of the first, from a measured delay. The count loaded
  // there is never subtracted, because the reader cannot retire a descriptor
  // before it has seen its write count, so only retire_words can see it.
  task automatic test_close_at_retire();
    Datagram datagram;
    int      retire_delay = 0;
    int      close_delay  = 0;
    int      unused;
    begin_test("close_at_retire_sweep");
    same_cycle_closes  = 0;
    empty_queue_closes = 0;

    // delays from a close to its retire and from a queued entry to its close
    datagram = queue_datagram(1, 4, 4);
    wait_packer(1'b0, unused);
    wait_packer(1'b1, retire_delay);
    wait_sent();
    datagram = queue_datagram(1, 1, 1);
    wait_packer(1'b0, close_delay);
    wait_sent();
    $display("  close to retire %0d core cycles, queue to close %0d", retire_delay, close_delay);

    // The delay from a close to its retire varies by a few core cycles with
    // the clock phases, so the sweep is repeated at other phases.
    for (int sweep = 0; sweep < 12; sweep++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        datagram = queue_datagram(1, 4, 4);
        wait_packer(1'b0, unused);
        repeat (retire_delay - close_delay + offset +
                (corrupt_now("sweep_far") || corrupt == "sweep_far" ? 40 : 0))
          @(negedge core_clk);
        datagram = queue_datagram(1, 1, 1);
        wait_sent();
      end
      tx_cycles(sweep + 1);
    end
    $display("  %0d closes in a retire cycle, %0d on an empty queue", same_cycle_closes,
             empty_queue_closes);
    check(same_cycle_closes > 0, "close_at_retire_seen");
    end_test();
  endtask

  // The largest channel payload goes out whole on both ports, with an IPv4
  // total length of 1,410 bytes.
  task automatic test_largest_datagram();
    Datagram datagram;
    int      lengths[$];
    int      frames_before [2];
    begin_test("largest_datagram");
    largest_lengths(lengths);
    if (corrupt_now("largest_short")) lengths[63] = 21;
    frames_before = '{frames_seen[0], frames_seen[1]};
    datagram = queue_sized(lengths);
    wait_sent();
    $display("  payload %0d bytes, frames of %0d and %0d bytes", datagram.payload.size(),
             frame_bytes[0], frame_bytes[1]);
    check(datagram.payload.size() == 1382 && frame_bytes[0] == 8 + 42 + 1382 + 4 &&
          frame_bytes[1] == frame_bytes[0] && frames_seen[0] == frames_before[0] + 1 &&
          frames_seen[1] == frames_before[1] + 1, "largest_frame",
          $sformatf("payload %0d, frames A %0d B %0d bytes", datagram.payload.size(),
                    frame_bytes[0], frame_bytes[1]));
    end_test();
  endtask

  // With the reader held in transmit reset, six of the largest datagrams
  // leave exactly four in the buffer (1,384 of 1,536 words). The room check
  // then opens a largest datagram at 1,190 used words, filling the buffer to
  // its last word, and not at 1,191.
  task automatic test_largest_fill();
    Datagram datagram;
    int      lengths[$];
    int      filler[$];
    int      most_outstanding;
    int      most_used;
    begin_test("largest_buffer_fill");
    largest_lengths(lengths);
    ready_low_cycles = 0;

    for (int round = 0; round < 3; round++) begin
      int held_expected = (round == 1) ? 5 : 4;
      int used_expected = (round == 0) ? 1384 : (round == 1) ? 1536 : 1191;

      // 601 and 605 entry bytes make datagrams of 152 and 153 words
      filler.delete();
      for (int e = 0; e < 28; e++) filler.push_back(21);
      filler.push_back((round == 1) ? 13 : 17);

      @(posedge tx_clk);
      #1 tx_rst = 1'b1;
      if (round == 0) begin
        for (int i = 0; i < 6; i++) datagram = queue_sized(lengths);
      end else begin
        for (int i = 0; i < 3; i++) datagram = queue_sized(lengths);
        datagram = queue_sized(filler);
        datagram = queue_sized(lengths);
      end
      most_outstanding = 0;
      most_used        = 0;
      repeat (3000) begin
        core_cycles(1);
        if (outstanding_descriptors() > most_outstanding) most_outstanding = outstanding_descriptors();
        if (int'(dut.packer.used) > most_used) most_used = int'(dut.packer.used);
      end
      $display("  round %0d: %0d datagrams held, %0d buffer words used", round, most_outstanding,
               most_used);
      if (round == 0)
        check(most_outstanding == 4 && most_used == 1384, "largest_four_held",
              $sformatf("%0d held, %0d words", most_outstanding, most_used));
      else
        check(most_outstanding == held_expected && most_used == used_expected,
              (round == 1) ? "room_at_limit" : "room_above_limit",
              $sformatf("%0d held, %0d words", most_outstanding, most_used));
      @(posedge tx_clk);
      #1 tx_rst = 1'b0;
      wait_sent();
    end
    check(ready_low_cycles > 0, "backpressure_seen", "largest datagrams");
    end_test();
  endtask

  // A datagram closes in the last core cycle before a channel reset, and at
  // the cycles around it, over 18 clock phases. It may be discarded or sent
  // whole once. Nothing sent before it goes out again, no partial datagram
  // leaves, and the first datagram after the reset carries the number after
  // the closing datagram's, or its number when the reset came before the
  // close.
  task automatic test_close_before_chan_reset();
    Datagram datagram;
    Datagram closing_datagram;
    int      sent_whole = 0;
    int      discarded  = 0;
    int      last_cycle = 0;
    int      never_closed = 0;
    time     sequence_edge;
    begin_test("close_before_channel_reset");
    for (int phase = 0; phase < 18; phase++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        int frames_before [2];
        int skipped [2];

        // an earlier datagram, sent and retired
        datagram = queue_datagram(2, 1, 21);
        wait_sent();
        tx_cycles(phase);
        frames_before  = '{frames_seen[0], frames_seen[1]};
        skipped = optional_skipped;

        // The close is the HEAD_COUNT cycle after HEAD_SEQUENCE. The reset
        // asserts just after the edge that ends the cycle offset cycles
        // after the close, so offset -1 resets in the closing cycle itself.
        closing_datagram = queue_datagram(3, 1, 21);
        closing_datagram.optional = 1'b1;
        do @(negedge core_clk); while (dut.packer.pack_state != 3'd3);
        sequence_edge = $time;
        repeat (offset + 2 + (offset == 0 && (corrupt_now("reset_late") || corrupt == "reset_late")))
          @(posedge core_clk);
        #1;
        if (close_edge == $time - 1) last_cycle++;
        chan_rst = 1'b1;
        core_cycles(3);
        #1 chan_rst = 1'b0;
        // a datagram that never closed takes no number
        if (close_edge < sequence_edge) begin
          next_sequence--;
          never_closed++;
        end
        datagram = queue_datagram(1, 1, 21);
        wait_sent();
        tx_cycles(200);

        if (corrupt_now("ab_skipped")) optional_skipped[1]++;
        if (optional_skipped[0] > skipped[0]) discarded++;
        else                                  sent_whole++;
        check(optional_skipped[0] - skipped[0] == optional_skipped[1] - skipped[1], "ab_same_datagrams",
              $sformatf("phase %0d offset %0d", phase, offset));
        check(frames_seen[0] - frames_before[0] == 2 - (optional_skipped[0] - skipped[0]) &&
              frames_seen[1] - frames_before[1] == 2 - (optional_skipped[1] - skipped[1]),
              "no_old_datagram_resent",
              $sformatf("phase %0d offset %0d, frames A %0d B %0d", phase, offset,
                        frames_seen[0] - frames_before[0], frames_seen[1] - frames_before[1]));
        check(last_sequence[0] == datagram.sequence_number && last_sequence[1] == datagram.sequence_number &&
              datagram.sequence_number > 0, "sequence_through_channel_reset",
              $sformatf("phase %0d offset %0d, %0d, expected %0d", phase, offset, last_sequence[0],
                        datagram.sequence_number));
      end
    end
    $display("  closing datagram sent whole %0d times, discarded %0d times (%0d before its close), %0d closes in the last cycle",
             sent_whole, discarded, never_closed, last_cycle);
    check(last_cycle == 18, "close_in_last_cycle_seen", $sformatf("%0d of 18", last_cycle));
    end_test();
  endtask

  // ==========================================================================
  // Restart copies and the snapshot pair discard
  // ==========================================================================

  // After a power reset the first entry, one closing beat, goes out under the
  // numbers 0 to 16 with nothing before it, and the next datagram follows
  // as number 17.
  task automatic check_restart(int pair);
    Datagram follower;
    int      first_index [2];
    select_pair(pair);
    first_index = '{numbers_seen[0].size(), numbers_seen[1].size()};
    peak_outstanding = '{0, 0};
    queue_restart(tx_pkg::RESTART_COPIES, follower);
    wait_sent("restart_copies");
    // the copies close one-entry datagrams back to back and fill the FIFO
    $display("  pair %0d: %0d descriptors outstanding at most during the restart copies", pair,
             peak_outstanding[(pair == 3) ? 1 : 0]);
    check(peak_outstanding[(pair == 3) ? 1 : 0] <= 8, "descriptor_limit",
          $sformatf("pair %0d, %0d outstanding during the restart copies", pair,
                    peak_outstanding[(pair == 3) ? 1 : 0]));
    for (int p = 0; p < 2; p++) begin
      int numbers [$];
      bit in_order;
      for (int i = first_index[p]; i < numbers_seen[p].size(); i++) numbers.push_back(numbers_seen[p][i]);
      in_order = (numbers.size() == tx_pkg::RESTART_COPIES + 1);
      foreach (numbers[i]) if (numbers[i] != i) in_order = 1'b0;
      check(in_order, "restart_copies",
            $sformatf("pair %0d port %0d, %0d frames, numbers %p", pair, p, numbers.size(), numbers));
      check(numbers.size() > 0 && numbers[0] == 0, "sequence_restart",
            $sformatf("pair %0d port %0d", pair, p));
    end
  endtask

  task automatic test_power_up_restart();
    begin_test("power_up_restart_copies");
    check_restart(0);
    check_restart(3);
    select_pair(0);
    end_test();
  endtask

  // A power reset after traffic restarts both counts at zero, with the
  // restart copies first.
  task automatic test_power_reset();
    Datagram datagram = null;
    begin_test("power_reset_restart");
    for (int k = 0; k < 2; k++) begin
      select_pair(k ? 3 : 0);
      if (!(corrupt_now("no_traffic_before_power") || corrupt == "no_traffic_before_power"))
        for (int i = 0; i < 3; i++) datagram = queue_datagram(2, 1, 21);
      wait_sent();
      check(datagram != null && last_sequence[0] > 2 && last_sequence[0] == datagram.sequence_number,
            "sequence_before_power_reset", $sformatf("pair %0d, %0d", k ? 3 : 0, last_sequence[0]));
    end
    select_pair(0);
    pulse_power_reset();
    core_cycles(50);
    check_restart(0);
    check_restart(3);
    select_pair(0);
    end_test();
  endtask

  // Core cycles until a discard of the snapshot pair has ended and its
  // packer runs again, at most 20,000.
  task automatic wait_discard(output bit ended);
    int waited = 0;
    core_cycles(10);
    while ((dut3.discard_request || dut3.reader.discard_pending ||
            dut3.packer.run_state != 2'd2) && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    ended = waited < 20000;
  endtask

  // A transmit reset on the snapshot pair discards the frame that it cuts,
  // the queued datagrams and the one being packed, and sends none of them
  // again. The three closed ones keep their numbers, so the next datagram
  // shows a gap of three. Later datagrams are sent as usual. The second
  // round holds the reset for 3,000 tx_clk cycles, as a lost lock does.
  task automatic test_snapshot_discard();
    Datagram datagram;
    begin_test("snapshot_discard_tx_reset");
    select_pair(3);
    allow_truncated = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int frames_before [2];
      int first_index [2];
      int last_before;
      bit building;
      bit ended;

      datagram = queue_datagram(2, 1, 21);
      wait_sent();
      last_before = datagram.sequence_number;
      truncated_seen = '{0, 0, 0};
      swallowed_beats = 0;

      for (int i = 0; i < 3; i++) datagram = queue_datagram(64, 21, 21);
      while (beats.size() > 0) core_cycles(1);
      stall_percent = 90;
      datagram = queue_datagram(64, 21, 21);
      wait (in_frame[0]);
      tx_cycles(100);
      // +corrupt=snapshot_closed_first resets only once the fourth has closed
      if (corrupt_now("snapshot_closed_first") || corrupt == "snapshot_closed_first") begin
        while (beats.size() > 0) core_cycles(1);
        core_cycles(20);
      end
      frames_before = '{frames_seen[0], frames_seen[1]};
      first_index   = '{numbers_seen[0].size(), numbers_seen[1].size()};
      building      = (dut3.packer.pack_state == 3'd1);
      pulse_tx_reset((round == 0) ? 5 : 3000);
      wait_discard(ended);
      check(ended, "accepted_after_reset", "snapshot discard");
      stall_percent = 0;
      check(building && swallowed_beats > 0, "snapshot_building_at_reset",
            $sformatf("round %0d, packer state %0d, %0d beats dropped", round,
                      dut3.packer.pack_state, swallowed_beats));

      // nothing queued before the reset is due, and the numbers go on
      expected[0].delete();
      expected[1].delete();
      next_sequence = last_before + 4;
      for (int i = 0; i < 2; i++) datagram = queue_datagram(3, 1, 21);
      wait_sent();
      tx_cycles(2000);
      for (int p = 0; p < 2; p++) begin
        int whole = frames_seen[p] - frames_before[p] - truncated_seen[p];
        check(whole == 2 && truncated_seen[p] == 1, "snapshot_discarded",
              $sformatf("round %0d port %0d, %0d whole frames and %0d cut after the reset", round, p,
                        whole, truncated_seen[p]));
        check(numbers_seen[p].size() > first_index[p] && numbers_seen[p][first_index[p]] == last_before + 4,
              "snapshot_gap",
              $sformatf("round %0d port %0d, last sent %0d, next %0d", round, p, last_before,
                        (numbers_seen[p].size() > first_index[p]) ? numbers_seen[p][first_index[p]] : -1));
      end
    end
    allow_truncated = 1'b0;
    select_pair(0);
    end_test();
  endtask

  // A core reset owes the snapshot pair its restart mark until a datagram
  // retires outside a flush. A discard that cuts the first datagram after
  // the reset keeps the mark owed, and a discard after that datagram has
  // retired does not. The first datagram stands for the mark here.
  task automatic test_mark_owed();
    Datagram datagram;
    bit      ended;
    begin_test("snapshot_mark_owed");
    select_pair(3);
    allow_truncated = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int cut;

      pulse_core_reset();
      core_cycles(2);
      check(dut3.mark_owed, "mark_owed_after_core_reset", $sformatf("round %0d", round));
      wait_discard(ended);

      // round 0 cuts the first datagram, round 1 one after it has retired
      if (round == 1) begin
        datagram = queue_datagram(3, 1, 21);
        wait_sent();
        check(!dut3.mark_owed, "mark_retired", "first datagram sent whole");
      end
      datagram = queue_datagram(64, 21, 21);
      cut = datagram.sequence_number;
      wait (in_frame[0]);
      tx_cycles(100);
      check(dut3.mark_owed == (round == 0), "mark_owed_on_the_wire",
            $sformatf("round %0d, owed %0d", round, dut3.mark_owed));
      pulse_tx_reset(5);
      wait_discard(ended);
      check(ended, "accepted_after_reset", "mark owed");
      check(dut3.mark_owed == (round == 0), "mark_owed_through_discard",
            $sformatf("round %0d, owed %0d", round, dut3.mark_owed));

      // the datagram after the discard retires and clears it
      expected[0].delete();
      expected[1].delete();
      next_sequence = cut + 1;
      datagram = queue_datagram(3, 1, 21);
      wait_sent();
      check(!dut3.mark_owed, "mark_retired", $sformatf("round %0d, after the discard", round));
    end
    allow_truncated = 1'b0;
    select_pair(0);
    end_test();
  endtask

  task automatic test_management();
    time release_time;
    begin_test("mac_frame_tx");
    foreach (management_lengths[k]) begin
      bytes_t data;
      for (int i = 0; i < management_lengths[k]; i++) data.push_back(8'($urandom));
      management_expected.push_back(data);
      send_management(data);
    end
    tx_cycles(200);
    check(management_expected.size() == 0, "lost_frame", "management");
    management_expected.delete();
    // a frame presented in the first cycle after reset
    @(posedge tx_clk);
    #1 mgmt_rst = 1'b1;
    tx_cycles(3);
    first_rise[2] = 0;
    #1 mgmt_rst = 1'b0;
    release_time = $time;
    skip_gap[2] = 1'b1;
    if (corrupt == "drop_management_reset") drop_management = 1'b1;
    begin
      bytes_t data = {8'hAA, 8'hBB, 8'hCC};
      management_expected.push_back(data);
      send_management(data);
    end
    tx_cycles(200);
    $display("  reset release to first TX_EN: %0d tx cycles", (first_rise[2] - release_time) / TX_PERIOD);
    check(management_expected.size() == 0 && first_rise[2] > release_time &&
          first_rise[2] - release_time <= 6 * TX_PERIOD, "first_cycle_after_mgmt_reset", "management");
    end_test();
  endtask

  // Presents s_valid at once and one byte every cycle after s_ready.
  task automatic send_management(bytes_t data);
    int i = 0;
    s_valid = 1'b1;
    s_data  = data[0];
    s_last  = (data.size() == 1);
    while (i < data.size()) begin
      @(posedge tx_clk);
      if (s_ready) begin
        i++;
        #1;
        if (i < data.size()) begin
          s_data = data[i];
          s_last = (i == data.size() - 1);
        end else begin
          s_valid = 1'b0;
          s_last  = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    drop_management = (corrupt == "drop_management");
    if (corrupt != "") $display("planted fault: %s", corrupt);
    cfg_a = default_cfg(0);
    cfg_b = default_cfg(1);

    #(100000);
    @(posedge tx_clk);
    #1;
    tx_rst   = 1'b0;
    mgmt_rst = 1'b0;
    @(posedge core_clk);
    #1 power_rst = 1'b0;
    core_cycles(3);
    #1 core_rst = 1'b0;
    core_cycles(50);

    test_power_up_restart();
    test_latency();
    test_single();
    test_management();
    test_back_to_back();
    test_rate();
    test_backpressure();
    test_descriptor_limit();
    test_udp_zero();
    test_tx_reset();
    test_tx_reset_sweep();
    test_chan_reset_case4();
    test_chan_reset_queued();
    test_core_reset();
    test_ports_disabled();
    test_disable_mid_frame();
    test_counters();
    test_unsent_burst();
    test_close_at_retire();
    test_largest_datagram();
    test_largest_fill();
    test_close_before_chan_reset();
    test_snapshot_discard();
    test_mark_owed();
    test_power_reset();
    test_tx_reset_tail();

    report();
  end

  // watchdog
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL watchdog in test %s", current_test);
    tests_failed++;
    report();
  end

  task automatic report();
    $display("");
    foreach (checks_run[name])
      $display("check %-30s %0d run, %0d failed", name, checks_run[name],
               checks_failed.exists(name) ? checks_failed[name] : 0);
    if (corrupt != "" && !corrupt_done) begin
      $display("planted fault %s was never applied", corrupt);
      tests_failed++;
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  endtask

endmodule
