// ============================================================================
// tb_mgmt.sv : management port smoke test at the frame level
// ============================================================================

`timescale 1ps / 1ps

module tb_mgmt;

  import mdp_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 0;
  logic tx_clk = 0;
  logic rx_clk = 0;
  logic core_rst = 1;
  logic tx_rst = 1;
  logic rx_rst = 1;

  // ==========================================================================
  // Timing drawn from the seed
  // ==========================================================================
  // Seed 1 keeps the fixed timing that CI has always run. Every other seed
  // draws the receive clock's offset and phase, the clock phases, the data
  // delay after each receive edge and the gaps between request frames.
  int      seed         = 1;
  bit      drawn        = 1'b0;
  real     rx_ppm       = 0.0;
  realtime rx_phase     = 0;
  realtime core_phase   = 0;
  realtime tx_phase     = 0;
  realtime data_delay   = 2000;
  int      gap_limit    = 0;
  int      burst_limit  = 0;

  // The offset stays inside the +/-100 ppm of a gigabit PHY clock, and the
  // data delay keeps 1.2 ns of setup and hold at the receive pins.
  task automatic draw_timing();
    void'($value$plusargs("verilator+seed+%d", seed));
    drawn = seed != 1;
    if (!drawn) return;
    rx_ppm      = real'(int'($urandom_range(2000))) / 10.0 - 100.0;
    rx_phase    = realtime'($urandom_range(7999));
    core_phase  = realtime'($urandom_range(11111));
    tx_phase    = realtime'($urandom_range(7999));
    data_delay  = realtime'(1200 + $urandom_range(1600));
    gap_limit   = 200;
    burst_limit = 4;
  endtask

  // receive clock, accumulated in real time so that the offset holds
  realtime rx_next;

  initial begin
    draw_timing();
    $display("timing: seed %0d, receive clock %0.1f ppm at %0.0f ps, core_clk at %0.0f ps, tx_clk at %0.0f ps, data %0.0f ps after each receive edge, request gaps 12 to %0d receive cycles (burst 12 to %0d)",
             seed, rx_ppm, rx_phase, core_phase, tx_phase, data_delay, 12 + gap_limit, 12 + burst_limit);
    fork
      begin
        #(core_phase);
        forever #5556 core_clk = !core_clk;
      end
      begin
        #(tx_phase);
        forever #4000 tx_clk = !tx_clk;
      end
      begin
        rx_next = rx_phase;
        forever begin
          rx_next += 4000.0 / (1.0 + rx_ppm * 1.0e-6);
          #(rx_next - $realtime);
          rx_clk = !rx_clk;
        end
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic       rx_ctl = 0;
  logic [3:0] rxd = 0;
  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       mdc, mdio_out, mdio_oe;
  logic [2:0] phy_reset_n;
  logic       host_core_reset, host_tx_reset, snapshot_enable;
  logic [2:0] host_chan_reset, host_link_reset;
  logic       sod_req [3];
  logic       sod_busy [3] = '{default: 1'b0};
  link_status_t link_status [3] = '{default: '0};
  logic [31:0] zero3 [3] = '{default: 32'd0};
  logic [31:0] zero4 [4] = '{default: 32'd0};
  logic        rej_valid [3] = '{default: 1'b0};
  reject_t     rej [3] = '{default: '0};
  logic        hw_stage_we [3];
  logic [4:0]  hw_stage_index;
  level_t      hw_stage_level;
  logic        hw_req_valid [3];
  logic        hw_req_ready [3] = '{default: 1'b1};
  logic [7:0]  hw_instrument;
  logic [31:0] hw_seq;
  logic        hw_done [3] = '{default: 1'b0};
  logic        hw_accepted [3] = '{default: 1'b0};
  logic [31:0] hw_highest_dropped [3] = '{default: 32'd0};
  logic        hw_dropped_valid [3] = '{default: 1'b0};
  port_cfg_t   cfg_a [4];
  port_cfg_t   cfg_b [4];

  mgmt_port dut (
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .mgmt_rx_clk(rx_clk), .mgmt_rx_rst(rx_rst),
    .rx_ctl(rx_ctl), .rxd(rxd), .txc(txc), .tx_ctl(tx_ctl), .txd(txd),
    .mdc(mdc), .mdio_in(1'b1), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .phy_reset_n(phy_reset_n),
    .host_core_reset(host_core_reset), .host_chan_reset(host_chan_reset),
    .host_link_reset(host_link_reset), .host_tx_reset(host_tx_reset),
    .sod_req(sod_req), .sod_busy(sod_busy), .snapshot_enable(snapshot_enable),
    .link_status(link_status), .link_clock_ok(3'b111), .mgmt_clock_ok(1'b1), .pll_locked(2'b11),
    .cnt_accepted(zero3), .cnt_rejected(zero3), .cnt_dropped(zero3), .cnt_trades(zero3),
    .cnt_datagrams(zero4), .cnt_frames_a(zero4), .cnt_frames_b(zero4),
    .rej_valid(rej_valid), .rej(rej),
    .hw_stage_we(hw_stage_we), .hw_stage_index(hw_stage_index), .hw_stage_level(hw_stage_level),
    .hw_req_valid(hw_req_valid), .hw_req_ready(hw_req_ready),
    .hw_instrument(hw_instrument), .hw_seq(hw_seq), .hw_done(hw_done), .hw_accepted(hw_accepted),
    .hw_highest_dropped(hw_highest_dropped), .hw_dropped_valid(hw_dropped_valid),
    .cfg_a(cfg_a), .cfg_b(cfg_b));

  // ==========================================================================
  // Frame helpers
  // ==========================================================================
  byte frame [$];
  byte reply [$];
  int  passed = 0;
  int  failed = 0;

  task automatic send_frame(input byte body [$], input bit in_burst = 1'b0);
    logic [31:0] crc;
    byte line_bytes [$];
    int  gap;
    gap = drawn ? int'($urandom_range(in_burst ? burst_limit : gap_limit)) : 0;
    repeat (gap) @(posedge rx_clk);
    crc = '1;
    foreach (body[i]) crc = crc32_byte(crc, body[i]);
    crc = ~crc;
    line_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (body[i]) line_bytes.push_back(body[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(crc[8*i +: 8]);
    // data changes between clock edges, as with the PHY's clock delay
    foreach (line_bytes[i]) begin
      @(negedge rx_clk);
      #(data_delay);
      rx_ctl = 1;
      rxd = line_bytes[i][3:0];
      @(posedge rx_clk);
      #(data_delay);
      rxd = line_bytes[i][7:4];
    end
    @(negedge rx_clk);
    #(data_delay);
    rx_ctl = 0;
    repeat (12) @(posedge rx_clk);
  endtask

  // Replies are taken from the MAC's byte stream.
  always @(posedge tx_clk)
    if (dut.transmit.s_valid && dut.transmit.s_ready) reply.push_back(dut.transmit.read_data);

  // Every reply is also kept whole, in order, for the tests that send
  // several requests before they look at the replies.
  byte frame_log [$];
  int  frame_end [$];
  longint reply_done_cycle [$];
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  always @(posedge tx_clk)
    if (dut.transmit.s_valid && dut.transmit.s_ready) begin
      frame_log.push_back(dut.transmit.read_data);
      if (dut.transmit.s_last) begin
        frame_end.push_back(frame_log.size());
        reply_done_cycle.push_back(core_cycle);
      end
    end

  function automatic void logged_frame(input int number, ref byte q [$]);
    int first;
    first = (number == 0) ? 0 : frame_end[number - 1];
    q = frame_log[first : frame_end[number] - 1];
  endfunction

  task automatic expect_byte(input int index, input byte value, input string what);
    if (reply.size() > index && reply[index] == value) passed++;
    else begin
      failed++;
      $display("FAIL %s: byte %0d is %02x, expected %02x", what, index,
               reply.size() > index ? reply[index] : 8'hxx, value);
    end
  endtask

  function automatic void put32(ref byte q [$], input logic [31:0] value);
    for (int i = 3; i >= 0; i--) q.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put16(ref byte q [$], input logic [15:0] value);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void udp_request(ref byte q [$], input byte operation, input byte count,
                                      input logic [31:0] address, input logic [31:0] data [$],
                                      input logic [31:0] tag = 32'hCAFE_0001);
    int payload;
    payload = 12 + (operation == 2 ? 4 * count : 0);
    q = {};
    q = {8'h02, 8'h00, 8'h00, 8'h00, 8'h0C, 8'h00, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00};
    q.push_back(8'h45); q.push_back(8'h00); put16(q, 16'(20 + 8 + payload));
    put32(q, 32'h0000_4000); q.push_back(8'd64); q.push_back(8'd17); put16(q, 16'h0000);
    put32(q, {8'd10, 8'd0, 8'd3, 8'd9}); put32(q, {8'd10, 8'd0, 8'd3, 8'd1});
    put16(q, 16'd40000); put16(q, 16'd5555); put16(q, 16'(8 + payload)); put16(q, 16'h0000);
    put16(q, 16'h4D50); q.push_back(operation); q.push_back(count);
    put32(q, tag); put32(q, address);
    foreach (data[i]) put32(q, data[i]);
    set_checksums(q);
    while (q.size() < 60) q.push_back(8'h00);
  endfunction

  function automatic logic [15:0] ones_sum(input byte q [$], input int first, input int last,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = first; i <= last; i += 2)
      sum += {q[i], (i + 1 <= last) ? q[i+1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void set_checksums(ref byte q [$]);
    logic [15:0] sum;
    int udp_length;
    udp_length = {q[38], q[39]};
    q[24] = 0;
    q[25] = 0;
    q[40] = 0;
    q[41] = 0;
    sum = ~ones_sum(q, 14, 33, 0);
    q[24] = sum[15:8];
    q[25] = sum[7:0];
    sum = ~ones_sum(q, 34, 34 + udp_length - 1,
                    {q[26], q[27]} + {q[28], q[29]} + {q[30], q[31]} + {q[32], q[33]} + 17 + udp_length);
    if (sum == 0) sum = 16'hFFFF;
    q[40] = sum[15:8];
    q[41] = sum[7:0];
  endfunction

  // A bad expected value, to show that the checks can fail
  byte id_first = 8'h4D;

  task automatic check_sums(input string what);
    int udp_length;
    logic [15:0] sum;
    udp_length = {reply[38], reply[39]};
    sum = ones_sum(reply, 14, 33, 0);
    if (sum == 16'hFFFF) passed++; else begin failed++; $display("FAIL %s IPv4 checksum", what); end
    sum = ones_sum(reply, 34, 34 + udp_length - 1,
                   {reply[26], reply[27]} + {reply[28], reply[29]} + {reply[30], reply[31]} +
                   {reply[32], reply[33]} + 17 + udp_length);
    if (sum == 16'hFFFF) passed++; else begin failed++; $display("FAIL %s UDP checksum", what); end
  endtask

  // ==========================================================================
  // Checks and register access for the later tests
  // ==========================================================================
  function automatic void check(input bit good, input string what);
    if (good) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic logic [31:0] get32(input byte q [$], input int index);
    return {q[index], q[index + 1], q[index + 2], q[index + 3]};
  endfunction

  task automatic wait_frames(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (frame_end.size() < count && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // one request and its reply, words returned for a read
  task automatic access(input byte operation, input byte count, input logic [31:0] address,
                        input logic [31:0] data [$], output logic [31:0] words [$]);
    int  number;
    byte answer [$];
    number = frame_end.size();
    udp_request(frame, operation, count, address, data, 32'h7000_0000 + number);
    send_frame(frame);
    wait_frames(number + 1, 20000);
    words = {};
    if (frame_end.size() <= number) begin
      failed++;
      $display("FAIL no reply to the access of %04x", address);
      return;
    end
    logged_frame(number, answer);
    if (operation == 8'd1)
      for (int i = 0; i < count; i++) words.push_back(get32(answer, 54 + 4 * i));
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    access(8'd2, 8'd1, address, '{value}, words);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    access(8'd1, 8'd1, address, none, words);
    value = (words.size() == 1) ? words[0] : 32'hXXXX_XXXX;
  endtask

  // ==========================================================================
  // PHY reset hold
  // ==========================================================================
  // Core edges are counted from the falling edge on which the core reset
  // ends, and the outputs are sampled on every falling edge, so a hold of
  // 2^20 cycles reads 1,048,576 at the first sample with any output high.
  localparam longint PHY_HOLD = 64'd1 << 20;

  longint hold_cycles = 0;
  longint hold_released_at = -1;
  int     hold_errors = 0;

  always @(posedge core_clk)
    if (core_rst) hold_cycles = 0;
    else          hold_cycles++;

  // sampled 0.1 ns after the edge, after a reset asserted on that edge
  always @(negedge core_clk) begin
    #100;
    if (core_rst) begin
      hold_released_at = -1;
      if (phy_reset_n !== 3'b000) begin
        hold_errors++;
        if (hold_errors <= 5) $display("FAIL PHY reset output %b during the core reset", phy_reset_n);
      end
    end else if (hold_released_at < 0 && phy_reset_n !== 3'b000) begin
      hold_released_at = hold_cycles;
    end
  end

  task automatic wait_hold_end();
    while (hold_released_at < 0 && hold_cycles < PHY_HOLD + 1000) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Requests that find the receive buffer full
  // ==========================================================================
  // Eight 64-word reads of the reject log are sent back to back at line
  // rate (672 ns apart, up to 32 ns more on drawn seeds), far faster than
  // the port serves them, then two more, each after the reply to the one
  // before. Words 5 to 7 of every log entry are unmapped, so each reply has
  // status 2. The request and drop counters are read before and after.
  localparam int BURST = 8;

  task automatic test_receive_full();
    logic [31:0] counts_before [$];
    logic [31:0] counts_after [$];
    byte         answer [$];
    int          first_frame;
    int          served [$];
    int          next_tag;
    int          last_tag;
    bit          in_order;
    bit          replies_good;
    bit          one_gap;
    int          dropped;
    string       text;

    access(8'd1, 8'd3, 32'h0000_0006, none, counts_before);
    first_frame = frame_end.size();
    for (int k = 0; k < BURST; k++) begin
      udp_request(frame, 8'd1, 8'd64, 32'h0000_1000, none, 32'h5100_0000 + k);
      send_frame(frame, 1'b1);
    end

    // replies of the burst, then the port idle for 40 us
    begin
      int quiet;
      int seen;
      quiet = 0;
      seen  = frame_end.size();
      while (quiet < 3600) begin
        @(posedge core_clk);
        if (frame_end.size() != seen) begin
          seen  = frame_end.size();
          quiet = 0;
        end else begin
          quiet++;
        end
      end
    end

    in_order     = 1'b1;
    replies_good = 1'b1;
    last_tag     = -1;
    for (int n = first_frame; n < frame_end.size(); n++) begin
      logged_frame(n, answer);
      next_tag = int'(get32(answer, 46) - 32'h5100_0000);
      if (next_tag <= last_tag || next_tag >= BURST) in_order = 1'b0;
      if (answer.size() != 42 + 12 + 256 || answer[44] != 8'h81 || answer[45] != 8'h02)
        replies_good = 1'b0;
      reply = answer;
      check_sums($sformatf("burst reply %0d", next_tag));
      served.push_back(next_tag);
      last_tag = next_tag;
    end
    dropped = BURST - served.size();

    // dropped requests are one run, after the first request
    one_gap = served.size() > 0 && served[0] == 0;
    for (int i = 1; i < served.size(); i++)
      if (served[i] != served[i - 1] + 1 && served[i - 1] + 1 + dropped != served[i]) one_gap = 1'b0;

    text = "";
    foreach (served[i]) text = {text, $sformatf(" %0d", served[i])};
    $display("receive buffer: %0d of %0d requests served (%s ), %0d dropped", served.size(), BURST,
             text, dropped);
    check(in_order, "burst replies in the order of the requests, each once");
    check(replies_good, "burst replies are 64-word read replies with status 2");
    check(dropped > 0, "a request of the burst found the receive buffer full");
    check(one_gap, "the first request served and the dropped requests one run");

    // the following requests are served
    for (int k = BURST; k < BURST + 2; k++) begin
      int number;
      number = frame_end.size();
      udp_request(frame, 8'd1, 8'd64, 32'h0000_1000, none, 32'h5100_0000 + k);
      send_frame(frame);
      wait_frames(number + 1, 20000);
      if (frame_end.size() > number) begin
        logged_frame(number, answer);
        check(get32(answer, 46) == 32'h5100_0000 + k && answer[45] == 8'h02 &&
              answer.size() == 42 + 12 + 256, $sformatf("request %0d after the burst served", k));
      end else begin
        check(1'b0, $sformatf("request %0d after the burst answered", k));
      end
    end

    // REQUESTS counts every served request, this read included
    access(8'd1, 8'd3, 32'h0000_0006, none, counts_after);
    if (counts_before.size() == 3 && counts_after.size() == 3) begin
      $display("receive buffer: REQUESTS %0d to %0d, DROPPED_FRAMES %0d to %0d, DROPPED_REQUESTS %0d to %0d",
               counts_before[0], counts_after[0], counts_before[1], counts_after[1], counts_before[2], counts_after[2]);
      check(counts_after[0] - counts_before[0] == 32'(served.size() + 3), "REQUESTS counts the served requests");
      check(counts_after[1] - counts_before[1] == 32'(dropped), "DROPPED_FRAMES counts each dropped request once");
      check(counts_after[2] == counts_before[2], "DROPPED_REQUESTS unchanged, no reply slot was missing");
    end else begin
      check(1'b0, "counter reads answered");
    end
  endtask

  // ==========================================================================
  // Transmit pins
  // ==========================================================================
  // The pins are sampled 2 ns after each TXC edge, as a PHY that adds its
  // own clock delay does. A frame is whole when its preamble and FCS are
  // good and TX_ER never shows, and a frame that TX_EN ends early is kept as
  // cut.
  localparam longint TX_PERIOD  = 8000;
  localparam longint TX_QUARTER = 2000;

  class PinFrame;
    byte    data [$];
    longint start;
    bit     whole;
  endclass

  PinFrame    pin_frames [$];
  bit         pin_active = 1'b0;
  logic       pin_enable = 1'b0;
  logic [3:0] pin_low    = '0;
  byte        pin_bytes [$];
  longint     pin_start  = 0;
  bit         pin_error  = 1'b0;

  // bitwise, apart from the RTL's byte function
  function automatic logic [31:0] fcs_of(input byte q [$], input int first, input int last);
    logic [31:0] crc;
    logic        bit_in;
    crc = '1;
    for (int i = first; i <= last; i++)
      for (int b = 0; b < 8; b++) begin
        bit_in = q[i][b] ^ crc[0];
        crc    = crc >> 1;
        if (bit_in) crc = crc ^ 32'hEDB8_8320;
      end
    return ~crc;
  endfunction

  function automatic bit frame_whole(input byte q [$], input bit error_seen);
    int n;
    n = q.size();
    if (error_seen || n < 8 + 60 + 4) return 1'b0;
    for (int i = 0; i < 7; i++) if (q[i] != 8'h55) return 1'b0;
    if (q[7] != 8'hD5) return 1'b0;
    return {q[n - 1], q[n - 2], q[n - 3], q[n - 4]} == fcs_of(q, 8, n - 5);
  endfunction

  always @(posedge txc) begin
    #(TX_QUARTER);
    if (tx_ctl && !pin_active) begin
      pin_active = 1'b1;
      pin_start  = longint'($time) - TX_QUARTER;
      pin_error  = 1'b0;
      pin_bytes  = {};
    end else if (!tx_ctl && pin_active) begin
      PinFrame done;
      done       = new;
      done.data  = pin_bytes;
      done.start = pin_start;
      done.whole = frame_whole(pin_bytes, pin_error);
      pin_frames.push_back(done);
      pin_active = 1'b0;
    end
    pin_enable = tx_ctl;
    pin_low    = txd;
  end

  always @(negedge txc) begin
    #(TX_QUARTER);
    if (pin_enable) begin
      pin_bytes.push_back({txd, pin_low});
      if (tx_ctl != pin_enable) pin_error = 1'b1;
    end
  end

  // whole replies at the pins, known by their tag or ARP target
  function automatic bit is_reply(input PinFrame f, input logic [31:0] tag, input int length);
    return f.whole && f.data.size() == 8 + ((length < 60) ? 60 : length) + 4 &&
           f.data[20] == 8'h08 && f.data[21] == 8'h00 && get32(f.data, 8 + 46) == tag;
  endfunction

  function automatic bit is_arp_reply(input PinFrame f, input logic [7:0] host);
    return f.whole && f.data.size() == 8 + 60 + 4 && f.data[20] == 8'h08 && f.data[21] == 8'h06 &&
           f.data[28] == 8'h00 && f.data[29] == 8'h02 &&
           get32(f.data, 8 + 28) == {8'd10, 8'd0, 8'd3, 8'd1} &&
           get32(f.data, 8 + 38) == {8'd10, 8'd0, 8'd3, host};
  endfunction

  function automatic string describe(input PinFrame f);
    if (!f.whole) return $sformatf("a cut frame of %0d bytes", f.data.size());
    if (f.data[20] == 8'h08 && f.data[21] == 8'h06)
      return $sformatf("an ARP reply to 10.0.3.%0d", $unsigned(f.data[8 + 41]));
    return $sformatf("a reply of %0d bytes with tag %08x", f.data.size(), get32(f.data, 8 + 46));
  endfunction

  function automatic void arp_request(ref byte q [$], input logic [15:0] protocol, input logic [7:0] host);
    q = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
         8'h08, 8'h06, 8'h00, 8'h01, protocol[15:8], protocol[7:0], 8'h06, 8'h04, 8'h00, 8'h01,
         8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'd10, 8'd0, 8'd3, host,
         8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'd10, 8'd0, 8'd3, 8'd1};
    while (q.size() < 60) q.push_back(8'h00);
  endfunction

  // one read and its reply at the pins
  task automatic pin_read(input logic [31:0] address, input logic [31:0] tag, output logic [31:0] value);
    int first;
    int waited;
    int found;
    first = pin_frames.size();
    udp_request(frame, 8'd1, 8'd1, address, none, tag);
    send_frame(frame);
    found  = -1;
    waited = 0;
    while (found < 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
      for (int n = first; n < pin_frames.size(); n++)
        if (found < 0 && is_reply(pin_frames[n], tag, 58)) found = n;
    end
    check(found >= 0, $sformatf("reply to the read of %04x at the pins", address));
    value = (found >= 0) ? get32(pin_frames[found].data, 8 + 54) : 32'hXXXX_XXXX;
  endtask

  // ==========================================================================
  // ARP protocol type
  // ==========================================================================
  // An ARP request for 10.0.3.1 whose protocol type is IPv6 gets no reply,
  // and the next reply at the pins is the one to the IPv4 request after it.
  task automatic test_arp_protocol();
    int first;
    int waited;
    first = pin_frames.size();
    arp_request(frame, 16'h86DD, 8'd9);
    send_frame(frame);
    repeat (2000) @(posedge core_clk);
    check(pin_frames.size() == first,
          $sformatf("ARP request of protocol type 0x86DD unanswered, %0d frames sent%s",
                    pin_frames.size() - first,
                    (pin_frames.size() > first) ? {", ", describe(pin_frames[first])} : ""));

    arp_request(frame, 16'h0800, 8'd7);
    send_frame(frame);
    waited = 0;
    while (pin_frames.size() <= first && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (400) @(posedge core_clk);
    check(pin_frames.size() > first && is_arp_reply(pin_frames[first], 8'd7),
          $sformatf("first reply after the 0x86DD request answers the IPv4 request from 10.0.3.7, %s",
                    (pin_frames.size() > first) ? describe(pin_frames[first]) : "none seen"));
  endtask

  // ==========================================================================
  // Replies cut by a transmit reset
  // ==========================================================================
  // Each round holds the transmit side in reset while two requests are
  // served, so that the second reply waits behind the first. It releases
  // the reset and asserts it again a quarter period after the tx_clk edge
  // that lies the offset in cycles after the edge on which the first reply's
  // TX_EN rose at the pins, so that byte number offset of the frame is the
  // last to leave. The first reply must then be seen whole exactly once,
  // before the second, and the second once.
  localparam int REPLY_HOLD = 1000;

  int     cut_serial       = 0;
  int     cut_whole        = 0;
  longint cut_shortest_gap = 1000;
  bit     duplicate_reply  = 1'b0;

  task automatic cut_round(input bit arp, input int offset, input int last_fcs, input string what);
    logic [31:0] tag_first;
    logic [31:0] tag_second;
    logic [7:0]  host;
    int          first;
    int          waited;
    int          whole_first;
    int          whole_second;
    int          cut;
    int          other;
    int          first_at;
    int          second_at;
    bit          second_seen;
    longint      delay;
    longint      gap;
    string       seen;

    tag_first  = 32'h5300_0000 + cut_serial;
    tag_second = 32'h5380_0000 + cut_serial;
    host       = 8'(100 + cut_serial % 100);
    cut_serial++;

    // both requests served with the transmit side held
    @(posedge tx_clk);
    #(TX_QUARTER);
    tx_rst = 1;
    first = pin_frames.size();
    if (arp) arp_request(frame, 16'h0800, host);
    else     udp_request(frame, 8'd1, 8'd16, 32'h0000_0800, none, tag_first);
    send_frame(frame);
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0000, none, tag_second);
    send_frame(frame);
    repeat (REPLY_HOLD) @(posedge core_clk);
    @(negedge tx_clk);
    tx_rst = 0;

    // reset placed from the first reply's start at the pins
    waited = 0;
    while (!pin_active && waited < 2000) begin
      @(posedge tx_clk);
      waited++;
    end
    if (pin_active) begin
      delay = pin_start + offset * TX_PERIOD + TX_QUARTER - longint'($time);
      if (delay > 0) #(delay);
      tx_rst = 1;
      repeat (4) @(posedge tx_clk);
      @(negedge tx_clk);
      tx_rst = 0;
    end

    // both replies, then a quiet spell
    second_seen = 1'b0;
    waited      = 0;
    while (!second_seen && waited < 6000) begin
      @(posedge core_clk);
      waited++;
      for (int n = first; n < pin_frames.size(); n++)
        if (is_reply(pin_frames[n], tag_second, 58)) second_seen = 1'b1;
    end
    repeat (400) @(posedge tx_clk);

    // +duplicate_reply shows the first reply twice, once after its FCS has left
    if (duplicate_reply && offset == last_fcs + 1)
      for (int n = first; n < pin_frames.size(); n++)
        if (pin_frames[n].whole) begin
          pin_frames.insert(n + 1, pin_frames[n]);
          break;
        end

    whole_first  = 0;
    whole_second = 0;
    cut          = 0;
    other        = 0;
    first_at     = -1;
    second_at    = -1;
    seen         = "";
    for (int n = first; n < pin_frames.size(); n++) begin
      seen = {seen, (n == first) ? "" : ", ", describe(pin_frames[n])};
      if (n > first) begin
        gap = (pin_frames[n].start - pin_frames[n - 1].start) / TX_PERIOD - pin_frames[n - 1].data.size();
        if (gap < cut_shortest_gap) cut_shortest_gap = gap;
      end
      if (!pin_frames[n].whole) begin
        cut++;
      end else if (arp ? is_arp_reply(pin_frames[n], host) : is_reply(pin_frames[n], tag_first, 118)) begin
        whole_first++;
        if (first_at < 0) first_at = n;
      end else if (is_reply(pin_frames[n], tag_second, 58)) begin
        whole_second++;
        if (second_at < 0) second_at = n;
      end else begin
        other++;
      end
    end
    cut_whole += whole_first + whole_second;

    check(cut == ((offset < last_fcs) ? 1 : 0),
          $sformatf("%s, transmit reset %0d cycles after TX_EN: %0d frames cut, expected %0d (%s)",
                    what, offset, cut, (offset < last_fcs) ? 1 : 0, seen));
    check(whole_first == 1,
          $sformatf("%s, transmit reset %0d cycles after TX_EN: reply seen whole %0d times, expected once (%s)",
                    what, offset, whole_first, seen));
    check(whole_second == 1 && other == 0 && first_at >= 0 && second_at > first_at,
          $sformatf("%s, transmit reset %0d cycles after TX_EN: the later reply once after it and no other frame (%s)",
                    what, offset, seen));
  endtask

  // Offsets run from four cycles before the last payload byte leaves the
  // pins to four cycles after the last FCS byte.
  task automatic cut_sweep(input bit arp, input int length, input string what);
    int last_payload;
    int last_fcs;
    int failed_before;
    last_payload  = 8 + length - 1;
    last_fcs      = 8 + ((length < 60) ? 60 : length) + 3;
    failed_before = failed;
    for (int offset = last_payload - 4; offset <= last_fcs + 4; offset++)
      cut_round(arp, offset, last_fcs, what);
    $display("%s cut by a transmit reset: offsets %0d to %0d (last payload byte %0d, last FCS byte %0d), %0d checks failed",
             what, last_payload - 4, last_fcs + 4, last_payload, last_fcs, failed - failed_before);
  endtask

  task automatic test_reply_cut();
    logic [31:0] replies_before;
    logic [31:0] replies_after;
    duplicate_reply = $test$plusargs("duplicate_reply");
    pin_read(32'h0000_0009, 32'h5400_0000, replies_before);
    cut_whole = 0;
    cut_sweep(1'b0, 42 + 12 + 64, "16-word read reply");
    cut_sweep(1'b1, 42, "ARP reply");
    pin_read(32'h0000_0009, 32'h5400_0001, replies_after);
    $display("reply cut: REPLIES %0d to %0d, %0d replies seen whole, shortest gap after a frame %0d bytes",
             replies_before, replies_after, cut_whole, cut_shortest_gap);
    check(16'(replies_after - replies_before) == 16'(cut_whole + 1),
          $sformatf("REPLIES grew by %0d over the sweeps, replies seen whole at the pins %0d",
                    16'(replies_after - replies_before), cut_whole + 1));
  endtask

  // ==========================================================================
  // Request after a core-reset reply
  // ==========================================================================
  // Each round writes the core reset bit to CONTROL and sends a read of ID
  // whose frame starts a set time after the end of the CONTROL reply at the
  // pins. The offsets of 1.0 and 1.2 us must be answered. The scan from
  // 300 ns in steps of 50 ns only prints the first offset answered.

  task automatic test_request_after_core_reset();
    realtime     offsets [$];
    int          checked;
    byte         pin_log [$];
    int          pin_end [$];
    realtime     pin_time [$];
    bit          watching;
    int          scan_answered;
    realtime     scan_start;
    realtime     scan_lost;
    realtime     reset_earliest;
    realtime     reset_latest;

    // Replies are rebuilt at the transmit pins, one byte a tx_clk cycle. A
    // frame ends on the rising edge at which TX_EN falls.
    watching = 1'b1;
    fork
      begin
        bit      enable;
        bit      in_frame;
        realtime rise;
        logic [3:0] low;
        in_frame = 1'b0;
        while (watching) begin
          @(posedge tx_clk);
          rise = $realtime;
          #1000;
          enable = tx_ctl;
          low    = txd;
          @(negedge tx_clk);
          #1000;
          if (enable) pin_log.push_back({txd, low});
          else if (in_frame) begin
            pin_end.push_back(pin_log.size());
            pin_time.push_back(rise);
          end
          in_frame = enable;
        end
      end
    join_none

    // register defaults, so that the CONTROL write finds 10.0.3.1
    @(negedge core_clk);
    core_rst = 1;
    repeat (4) @(negedge core_clk);
    core_rst = 0;
    repeat (10) @(posedge core_clk);

    offsets = {1000.0e3, 1200.0e3};
    checked = offsets.size();
    scan_answered = -1;
    scan_start = 0;
    scan_lost = 0;
    reset_earliest = 0;
    reset_latest = 0;
    for (int n = 0; n < 44; n++) offsets.push_back(realtime'(300.0e3 + 50.0e3 * n));

    for (int round = 0; round < offsets.size(); round++) begin
      int      first;
      int      request_frame;
      realtime reply_end;
      realtime reset_start;
      realtime request_start;
      bit      reset_seen;
      bit      control_good;
      bit      answered;
      int      cut;
      byte     line [$];
      logic [31:0] crc;
      logic [31:0] tag;
      string   outcome;
      bit      measured;

      if (round >= checked && scan_answered >= 0) break;
      tag = 32'h5300_0000 + round;
      first = pin_end.size();
      reset_seen = 1'b0;
      control_good = 1'b0;
      answered = 1'b0;
      reply_end = 0;
      reset_start = 0;
      request_start = 0;

      fork
        // The clock and reset block asserts the reset on the core edge after
        // the pulse and releases it 18 edges later (15 of its stretch and 3
        // of its synchronizer), which is modelled here.
        begin
          int waited;
          waited = 0;
          while (!reset_seen && waited < 4000) begin
            @(posedge core_clk);
            #100;
            reset_seen = host_core_reset;
            waited++;
          end
          if (reset_seen) begin
            @(posedge core_clk);
            #100;
            core_rst = 1;
            reset_start = $realtime;
            repeat (18) @(posedge core_clk);
            #100;
            core_rst = 0;
          end
        end

        // CONTROL write, its reply, then the read at the offset
        begin
          int waited;
          udp_request(frame, 8'd2, 8'd1, 32'h0000_0003, '{32'h0000_0001}, tag);
          send_frame(frame);
          waited = 0;
          while (pin_end.size() == first && waited < 4000) begin
            @(posedge core_clk);
            waited++;
          end
          if (pin_end.size() > first) begin
            int start;
            start = (first == 0) ? 0 : pin_end[first - 1];
            reply_end = pin_time[first];
            control_good = pin_end[first] - start == 8 + 60 + 4 && pin_log[start + 8 + 44] == 8'h82 &&
                           pin_log[start + 8 + 45] == 8'h00 && get32(pin_log, start + 8 + 46) == tag;

            udp_request(frame, 8'd1, 8'd1, 32'h0000_0000, none, tag | 32'h0080_0000);
            crc = '1;
            foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
            crc = ~crc;
            line = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
            foreach (frame[i]) line.push_back(frame[i]);
            for (int i = 0; i < 4; i++) line.push_back(crc[8*i +: 8]);

            // first nibble on the first receive cycle at or after the offset
            do @(negedge rx_clk); while ($realtime + data_delay < reply_end + offsets[round]);
            request_start = $realtime + data_delay;
            request_frame = pin_end.size();
            foreach (line[i]) begin
              if (i != 0) @(negedge rx_clk);
              #(data_delay);
              rx_ctl = 1;
              rxd = line[i][3:0];
              @(posedge rx_clk);
              #(data_delay);
              rxd = line[i][7:4];
            end
            @(negedge rx_clk);
            #(data_delay);
            rx_ctl = 0;
            repeat (12) @(posedge rx_clk);
          end
        end
      join

      // Replies are looked for at the pins for 5 us, twice the time that the
      // port takes to answer. A reply cut by the reset fails its FCS.
      cut = 0;
      if (request_start > 0) begin
        int seen;
        int waited;
        seen = request_frame;
        waited = 0;
        while (!answered && waited < 450) begin
          @(posedge core_clk);
          waited++;
          while (!answered && seen < pin_end.size()) begin
            byte answer [$];
            int  start;
            logic [31:0] fcs;
            start = (seen == 0) ? 0 : pin_end[seen - 1];
            answer = pin_log[start + 8 : pin_end[seen] - 1];
            fcs = '1;
            for (int i = 0; i < answer.size() - 4; i++) fcs = crc32_byte(fcs, answer[i]);
            fcs = ~fcs;
            if (answer.size() != 64 || get32(answer, 60) != {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]})
              cut++;
            else if (answer[44] == 8'h81 && answer[45] == 8'h00 && get32(answer, 46) == (tag | 32'h0080_0000) &&
                     get32(answer, 54) == 32'h4D44_5031)
              answered = 1'b1;
            seen++;
          end
        end
      end

      if (!control_good)                  outcome = "CONTROL reply missing or bad";
      else if (!reset_seen)               outcome = "no core reset requested";
      else if (reset_start <= reply_end)  outcome = "core reset before the reply end";
      else if (answered)                  outcome = "answered";
      else                                outcome = "lost";
      if (cut > 0) outcome = {outcome, $sformatf(", %0d reply frames cut", cut)};
      measured = control_good && reset_seen && reset_start > reply_end;
      if (measured) begin
        if (reset_earliest == 0 || reset_start - reply_end < reset_earliest) reset_earliest = reset_start - reply_end;
        if (reset_start - reply_end > reset_latest) reset_latest = reset_start - reply_end;
      end

      if (round < checked) begin
        $display("core-reset reply: request %0.0f ns after the reply end, core reset %0.0f ns after it, %s",
                 (request_start - reply_end) / 1000.0, (reset_start - reply_end) / 1000.0, outcome);
        check(measured && answered, $sformatf("request %0.0f ns after a core-reset reply answered (%s)",
                                              offsets[round] / 1000.0, outcome));
      end else if (measured && answered) begin
        scan_answered = round;
        scan_start    = request_start - reply_end;
      end else if (measured) begin
        scan_lost = request_start - reply_end;
      end else begin
        $display("core-reset reply: scan offset %0.0f ns not measured (%s)", offsets[round] / 1000.0, outcome);
      end
    end

    // scan result, a measurement only
    if (scan_answered < 0) begin
      $display("core-reset reply: no request answered at offsets up to %0.0f ns", offsets[$] / 1000.0);
    end else begin
      string last_lost;
      last_lost = "none lost";
      if (scan_lost > 0) last_lost = $sformatf("last lost at %0.0f ns", scan_lost / 1000.0);
      $display("core-reset reply: first request answered at offset %0.0f ns (frame %0.0f ns after the reply end), %s, core reset %0.0f to %0.0f ns after the reply end",
               offsets[scan_answered] / 1000.0, scan_start / 1000.0, last_lost,
               reset_earliest / 1000.0, reset_latest / 1000.0);
    end
    watching = 1'b0;
  endtask

  // ==========================================================================
  // Late bits of the slot counts
  // ==========================================================================
  int late_rx_read  = 0;
  int late_rx_write = 0;
  int late_tx_write = 0;

  always @(posedge rx_clk)
    late_rx_read += $countones((dut.receive.read_slots_skew.d ^ dut.receive.read_slots_skew.d_last) &
                               dut.receive.read_slots_skew.late);
  always @(posedge core_clk)
    late_rx_write += $countones((dut.receive.write_slots_skew.d ^ dut.receive.write_slots_skew.d_last) &
                                dut.receive.write_slots_skew.late);
  always @(posedge tx_clk)
    late_tx_write += $countones((dut.transmit.write_slots_skew.d ^ dut.transmit.write_slots_skew.d_last) &
                                dut.transmit.write_slots_skew.late);

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [31:0] none [$];
  logic [31:0] values [$];

  initial begin
    if ($test$plusargs("bad_expectation")) id_first = 8'h4E;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 0;
    @(negedge tx_clk);
    tx_rst = 0;
    @(negedge rx_clk);
    rx_rst = 0;
    repeat (10) @(posedge core_clk);

    // ARP request for 10.0.3.1
    frame = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
             8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
             8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'd10, 8'd0, 8'd3, 8'd9,
             8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'd10, 8'd0, 8'd3, 8'd1};
    while (frame.size() < 60) frame.push_back(8'h00);
    reply = {};
    send_frame(frame);
    repeat (400) @(posedge core_clk);
    expect_byte(13, 8'h06, "ARP type");
    expect_byte(21, 8'h02, "ARP reply");
    expect_byte(31, 8'd1, "ARP sender address");
    if (reply.size() == 42) passed++; else begin failed++; $display("FAIL ARP length %0d", reply.size()); end

    // read ID and version
    udp_request(frame, 8'd1, 8'd2, 32'h0000_0000, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(44, 8'h81, "read op");
    expect_byte(45, 8'h00, "read status");
    expect_byte(54, id_first, "ID byte 0");
    expect_byte(57, 8'h31, "ID byte 3");
    expect_byte(59, 8'h01, "version");
    check_sums("read reply");
    if (reply.size() == 62) passed++; else begin failed++; $display("FAIL read length %0d", reply.size()); end

    // write a port register while the port is enabled is ignored, disabled is taken
    values = {32'h0000_0000};
    udp_request(frame, 8'd2, 8'd1, 32'h0000_0200, values);
    send_frame(frame);
    repeat (400) @(posedge core_clk);
    values = {32'h0000_0021};
    udp_request(frame, 8'd2, 8'd1, 32'h0000_0208, values);
    reply = {};
    send_frame(frame);
    repeat (400) @(posedge core_clk);
    expect_byte(44, 8'h82, "write op");
    if (cfg_a[0].ttl == 8'h21 && !cfg_a[0].enable) passed++;
    else begin failed++; $display("FAIL port write ttl %02x enable %0d", cfg_a[0].ttl, cfg_a[0].enable); end

    // a read running into an unmapped address gets status 2 and zero there
    udp_request(frame, 8'd1, 8'd2, 32'h0000_000A, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(45, 8'h02, "unmapped status");
    expect_byte(61, 8'h00, "unmapped data");
    check_sums("unmapped reply");

    // an address above 16 bits is unmapped and must not alias a register
    values = {32'h0000_0100};
    udp_request(frame, 8'd2, 8'd1, 32'h0001_0003, values);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(45, 8'h02, "aliased write status");
    if (!snapshot_enable) passed++; else begin failed++; $display("FAIL aliased write reached CONTROL"); end

    // requests served so far: read, write, write, read, write (the ARP
    // request is not counted), and this read itself
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0006, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(57, 8'd6, "requests counter");

    // bad magic gets status 1
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0000, none);
    frame[42] = 8'h00;
    set_checksums(frame);
    reply = {};
    send_frame(frame);
    repeat (400) @(posedge core_clk);
    expect_byte(45, 8'h01, "bad magic status");

    // a corrupted frame is dropped without a reply
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0000, none);
    reply = {};
    force dut.receive.crc = 32'h0;
    send_frame(frame);
    release dut.receive.crc;
    repeat (400) @(posedge core_clk);
    if (reply.size() == 0) passed++; else begin failed++; $display("FAIL corrupted frame answered"); end

    // port registers read back, written and reset values
    udp_request(frame, 8'd1, 8'd11, 32'h0000_0200, none);
    reply = {};
    send_frame(frame);
    repeat (800) @(posedge core_clk);
    expect_byte(45, 8'h00, "port read status");
    expect_byte(57, 8'h00, "port A0 enable");
    expect_byte(62, 8'h5E, "port A0 destination MAC");
    expect_byte(65, 8'h00, "port A0 destination MAC");
    expect_byte(89, 8'h21, "port A0 TTL as written");
    check_sums("port read reply");

    udp_request(frame, 8'd1, 8'd1, 32'h0000_0212, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(56, 8'h02, "port B0 destination MAC reset value");

    // A new entry lands in the slot being read. Word 0 has latched the
    // entry, so the price word still belongs to it.
    for (int k = 0; k < 512; k++) begin
      @(posedge core_clk);
      rej_valid[0] <= 1'b1;
      rej[0]       <= '{channel: 8'd0, reason: 8'd2, instrument: 8'(k), action: 2'd1, side: 1'b0,
                        eom: 1'b0, level: 4'd3, price: 32'(k), size: 32'd100, iseq: 32'(k), cseq_low: 32'(k)};
      @(posedge core_clk);
      rej_valid[0] <= 1'b0;
      repeat (6) @(posedge core_clk);
    end
    udp_request(frame, 8'd1, 8'd5, 32'h0000_1000, none);
    reply = {};
    fork
      send_frame(frame);
      begin
        @(posedge core_clk iff (dut.bus_read && dut.bus_address == 16'h1000));
        rej_valid[0] <= 1'b1;
        rej[0]       <= '{channel: 8'd0, reason: 8'd5, instrument: 8'hEE, action: 2'd0, side: 1'b1,
                          eom: 1'b1, level: 4'd0, price: 32'd512, size: 32'd7, iseq: 32'd512, cseq_low: 32'd512};
        @(posedge core_clk);
        rej_valid[0] <= 1'b0;
      end
    join
    repeat (600) @(posedge core_clk);
    expect_byte(56, 8'h00, "log word 0 instrument");
    expect_byte(60, 8'h00, "log word 1 of the same entry");
    if (dut.log_total == 32'd513) passed++; else begin failed++; $display("FAIL log total %0d", dut.log_total); end

    // a core reset returns the port registers to their reset values
    @(negedge core_clk);
    core_rst = 1;
    repeat (4) @(negedge core_clk);
    core_rst = 0;
    repeat (10) @(posedge core_clk);
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0208, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(57, 8'd16, "port A0 TTL after core reset");

    // requests that find the receive buffer full, inside the PHY hold of
    // the core reset above
    test_receive_full();

    // PHY_RESET written inside the hold, outputs still asserted
    begin
      logic [31:0] value;
      write_register(32'h0000_0004, 32'h0000_0005);
      read_register(32'h0000_0004, value);
      check(value == 32'h5, $sformatf("PHY_RESET reads %0h inside the hold", value));
      check(phy_reset_n == 3'b000 && hold_released_at < 0,
            $sformatf("PHY resets asserted after PHY_RESET written inside the hold (%b)", phy_reset_n));
    end

    // hold after the core reset, then PHY_RESET takes effect
    wait_hold_end();
    $display("PHY reset hold after the core reset: %0d core cycles (%0.3f ms)", hold_released_at,
             real'(hold_released_at) * 11.112e-6);
    check(hold_released_at == PHY_HOLD, $sformatf("PHY resets held %0d core cycles after the core reset, not %0d",
                                                  hold_released_at, PHY_HOLD));
    @(negedge core_clk);
    check(phy_reset_n == 3'b101, $sformatf("PHY resets %b after the hold with PHY_RESET 5", phy_reset_n));
    write_register(32'h0000_0004, 32'h0000_0007);
    check(phy_reset_n == 3'b111, $sformatf("PHY resets %b with PHY_RESET 7", phy_reset_n));
    write_register(32'h0000_0004, 32'h0000_0002);
    check(phy_reset_n == 3'b010, $sformatf("PHY resets %b with PHY_RESET 2", phy_reset_n));

    // Host core reset through CONTROL. The register bank asks for it after
    // the reply has left, and the reset is held 16 cycles, as the clock and
    // reset block holds a host request.
    begin
      int      number;
      longint  request_cycle;
      logic [31:0] value;
      number = frame_end.size();
      udp_request(frame, 8'd2, 8'd1, 32'h0000_0003, '{32'h0000_0001}, 32'h5200_0000);
      send_frame(frame);
      request_cycle = core_cycle;
      while (!host_core_reset && core_cycle < request_cycle + 20000) @(posedge core_clk);
      check(host_core_reset, "host core reset asked for by the CONTROL write");
      check(frame_end.size() == number + 1 && reply_done_cycle[number] < core_cycle,
            "reply to the CONTROL write sent before the core reset");
      @(negedge core_clk);
      core_rst = 1;
      repeat (16) @(negedge core_clk);
      core_rst = 0;

      // PHY_RESET is 7 again, and the hold still applies
      repeat (20) @(posedge core_clk);
      read_register(32'h0000_0004, value);
      check(value == 32'h7, $sformatf("PHY_RESET reads %0h after the host core reset", value));
      write_register(32'h0000_0004, 32'h0000_0007);
      check(phy_reset_n == 3'b000, $sformatf("PHY resets %b inside the hold with PHY_RESET 7", phy_reset_n));
      wait_hold_end();
      $display("PHY reset hold after the host core reset: %0d core cycles", hold_released_at);
      check(hold_released_at == PHY_HOLD, $sformatf("PHY resets held %0d core cycles after the host core reset, not %0d",
                                                    hold_released_at, PHY_HOLD));
      @(negedge core_clk);
      check(phy_reset_n == 3'b111, $sformatf("PHY resets %b after the hold with PHY_RESET 7", phy_reset_n));
    end
    check(hold_errors == 0, $sformatf("PHY resets asserted during every core reset (%0d errors)", hold_errors));

    test_arp_protocol();
    test_reply_cut();
    // requests after the reply to a host core reset
    test_request_after_core_reset();

    $display("crossings: %0d changed bits taken late at the receive read count, %0d at the receive write count, %0d at the transmit write count",
             late_rx_read, late_rx_write, late_tx_write);
    $display("mgmt: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mgmt smoke test failed");
    $finish;
  end

endmodule
