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

  always #5556 core_clk = !core_clk;
  always #4000 tx_clk = !tx_clk;
  always #4000 rx_clk = !rx_clk;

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

  task automatic send_frame(input byte body [$]);
    logic [31:0] crc;
    byte line_bytes [$];
    crc = '1;
    foreach (body[i]) crc = crc32_byte(crc, body[i]);
    crc = ~crc;
    line_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (body[i]) line_bytes.push_back(body[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(crc[8*i +: 8]);
    // data changes midway between clock edges, as with the PHY's clock delay
    foreach (line_bytes[i]) begin
      @(negedge rx_clk);
      #2000;
      rx_ctl = 1;
      rxd = line_bytes[i][3:0];
      @(posedge rx_clk);
      #2000;
      rxd = line_bytes[i][7:4];
    end
    @(negedge rx_clk);
    #2000;
    rx_ctl = 0;
    repeat (12) @(posedge rx_clk);
  endtask

  // Replies are taken from the MAC's byte stream.
  always @(posedge tx_clk)
    if (dut.transmit.s_valid && dut.transmit.s_ready) reply.push_back(dut.transmit.read_data);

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
                                      input logic [31:0] address, input logic [31:0] data [$]);
    int payload;
    payload = 12 + (operation == 2 ? 4 * count : 0);
    q = {};
    q = {8'h02, 8'h00, 8'h00, 8'h00, 8'h0C, 8'h00, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00};
    q.push_back(8'h45); q.push_back(8'h00); put16(q, 16'(20 + 8 + payload));
    put32(q, 32'h0000_4000); q.push_back(8'd64); q.push_back(8'd17); put16(q, 16'h0000);
    put32(q, {8'd10, 8'd0, 8'd3, 8'd9}); put32(q, {8'd10, 8'd0, 8'd3, 8'd1});
    put16(q, 16'd40000); put16(q, 16'd5555); put16(q, 16'(8 + payload)); put16(q, 16'h0000);
    put16(q, 16'h4D50); q.push_back(operation); q.push_back(count);
    put32(q, 32'hCAFE_0001); put32(q, address);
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
  // Tests
  // ==========================================================================
  logic [31:0] none [$];
  logic [31:0] values [$];

  initial begin
    if ($test$plusargs("bad_expectation")) id_first = 8'h4E;
    repeat (10) @(posedge core_clk);
    core_rst = 0;
    tx_rst = 0;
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
    core_rst = 1;
    repeat (4) @(posedge core_clk);
    core_rst = 0;
    repeat (10) @(posedge core_clk);
    udp_request(frame, 8'd1, 8'd1, 32'h0000_0208, none);
    reply = {};
    send_frame(frame);
    repeat (600) @(posedge core_clk);
    expect_byte(57, 8'd16, "port A0 TTL after core reset");

    $display("mgmt: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mgmt smoke test failed");
    $finish;
  end

endmodule
