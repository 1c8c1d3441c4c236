// ============================================================================
// tb_top.sv : top-level testbench at the pins of mdp_top
// ============================================================================

module tb_top #(
  parameter bit PASS_THROUGH = 1'b1
);

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        osc_125m;
  logic        board_reset_n;
  logic [2:0]  link_clk;
  logic [3:0]  link_data [3];
  logic [2:0]  link_back;
  logic [3:0]  feed_a_txc;
  logic [3:0]  feed_a_tx_ctl;
  logic [15:0] feed_a_txd;
  logic [3:0]  feed_b_txc;
  logic [3:0]  feed_b_tx_ctl;
  logic [15:0] feed_b_txd;
  logic        mgmt_rxc;
  logic        mgmt_rx_ctl;
  logic [3:0]  mgmt_rxd;
  logic        mgmt_txc;
  logic        mgmt_tx_ctl;
  logic [3:0]  mgmt_txd;
  logic        mgmt_mdc;
  wire         mgmt_mdio;
  logic [2:0]  phy_reset_n;

  // weak pull-up of the MDIO line on the board
  assign (weak0, weak1) mgmt_mdio = 1'b1;

  tb_mdio_phy #(.ADDRESS(5'd1)) phy (.mdc(mgmt_mdc), .mdio(mgmt_mdio));

  mdp_top #(.PASS_THROUGH(PASS_THROUGH)) dut (
    .osc_125m_left  (osc_125m),
    .osc_125m_right (osc_125m),
    .board_reset_n  (board_reset_n),
    .link0_clk_p    (link_clk[0]),
    .link0_data_p   (link_data[0]),
    .link0_back_p   (link_back[0]),
    .link1_clk_p    (link_clk[1]),
    .link1_data_p   (link_data[1]),
    .link1_back_p   (link_back[1]),
    .link2_clk_p    (link_clk[2]),
    .link2_data_p   (link_data[2]),
    .link2_back_p   (link_back[2]),
    .feed_a_txc     (feed_a_txc),
    .feed_a_tx_ctl  (feed_a_tx_ctl),
    .feed_a_txd     (feed_a_txd),
    .feed_b_txc     (feed_b_txc),
    .feed_b_tx_ctl  (feed_b_tx_ctl),
    .feed_b_txd     (feed_b_txd),
    .mgmt_rxc       (mgmt_rxc),
    .mgmt_rx_ctl    (mgmt_rx_ctl),
    .mgmt_rxd       (mgmt_rxd),
    .mgmt_txc       (mgmt_txc),
    .mgmt_tx_ctl    (mgmt_tx_ctl),
    .mgmt_txd       (mgmt_txd),
    .mgmt_mdc       (mgmt_mdc),
    .mgmt_mdio      (mgmt_mdio),
    .phy_reset_n    (phy_reset_n)
  );

  // ==========================================================================
  // Oscillator and board reset
  // ==========================================================================
  initial begin
    osc_125m = 1'b0;
    forever #4000 osc_125m = ~osc_125m;
  end

  initial board_reset_n = 1'b0;

  // ==========================================================================
  // Engines
  // ==========================================================================
  tb_engine #(.LINK(0)) engine0 (.clk_p(link_clk[0]), .data_p(link_data[0]), .back_p(link_back[0]));
  tb_engine #(.LINK(1)) engine1 (.clk_p(link_clk[1]), .data_p(link_data[1]), .back_p(link_back[1]));
  tb_engine #(.LINK(2)) engine2 (.clk_p(link_clk[2]), .data_p(link_data[2]), .back_p(link_back[2]));

  // ==========================================================================
  // Management host
  // ==========================================================================
  tb_rgmii_source host (.rxc(mgmt_rxc), .rx_ctl(mgmt_rx_ctl), .rxd(mgmt_rxd));

  tb_rgmii_capture #(.NAME("M")) capture_mgmt (
    .txc(mgmt_txc), .tx_ctl(mgmt_tx_ctl), .txd(mgmt_txd));

  // ==========================================================================
  // Feed captures
  // ==========================================================================
  tb_rgmii_capture #(.NAME("A0")) capture_a0 (.txc(feed_a_txc[0]), .tx_ctl(feed_a_tx_ctl[0]), .txd(feed_a_txd[3:0]));
  tb_rgmii_capture #(.NAME("A1")) capture_a1 (.txc(feed_a_txc[1]), .tx_ctl(feed_a_tx_ctl[1]), .txd(feed_a_txd[7:4]));
  tb_rgmii_capture #(.NAME("A2")) capture_a2 (.txc(feed_a_txc[2]), .tx_ctl(feed_a_tx_ctl[2]), .txd(feed_a_txd[11:8]));
  tb_rgmii_capture #(.NAME("A3")) capture_a3 (.txc(feed_a_txc[3]), .tx_ctl(feed_a_tx_ctl[3]), .txd(feed_a_txd[15:12]));
  tb_rgmii_capture #(.NAME("B0")) capture_b0 (.txc(feed_b_txc[0]), .tx_ctl(feed_b_tx_ctl[0]), .txd(feed_b_txd[3:0]));
  tb_rgmii_capture #(.NAME("B1")) capture_b1 (.txc(feed_b_txc[1]), .tx_ctl(feed_b_tx_ctl[1]), .txd(feed_b_txd[7:4]));
  tb_rgmii_capture #(.NAME("B2")) capture_b2 (.txc(feed_b_txc[2]), .tx_ctl(feed_b_tx_ctl[2]), .txd(feed_b_txd[11:8]));
  tb_rgmii_capture #(.NAME("B3")) capture_b3 (.txc(feed_b_txc[3]), .tx_ctl(feed_b_tx_ctl[3]), .txd(feed_b_txd[15:12]));

  // The snapshot pair is left out, because its walk never stops.
  function automatic realtime last_activity();
    realtime latest;
    latest = capture_mgmt.last_active;
    if (capture_a0.last_active > latest) latest = capture_a0.last_active;
    if (capture_a1.last_active > latest) latest = capture_a1.last_active;
    if (capture_a2.last_active > latest) latest = capture_a2.last_active;
    if (capture_b0.last_active > latest) latest = capture_b0.last_active;
    if (capture_b1.last_active > latest) latest = capture_b1.last_active;
    if (capture_b2.last_active > latest) latest = capture_b2.last_active;
    return latest;
  endfunction

  // ==========================================================================
  // Record FIFO assertions
  // ==========================================================================
  tb_fifo_assert #(.LINK(0)) fifo_check0 (
    .word_clk(dut.link0.word_clk), .core_clk(dut.core_clk),
    .reset(dut.link0.chan_reset | dut.link0.word_fifo_rst),
    .write_count(dut.link0.frame.write_count), .write_count_gray(dut.link0.frame.write_count_gray),
    .seen_gray(dut.link0.core.write_count_seen), .written(dut.link0.core.written),
    .read_count(dut.link0.core.read_count));

  tb_fifo_assert #(.LINK(1)) fifo_check1 (
    .word_clk(dut.link1.word_clk), .core_clk(dut.core_clk),
    .reset(dut.link1.chan_reset | dut.link1.word_fifo_rst),
    .write_count(dut.link1.frame.write_count), .write_count_gray(dut.link1.frame.write_count_gray),
    .seen_gray(dut.link1.core.write_count_seen), .written(dut.link1.core.written),
    .read_count(dut.link1.core.read_count));

  tb_fifo_assert #(.LINK(2)) fifo_check2 (
    .word_clk(dut.link2.word_clk), .core_clk(dut.core_clk),
    .reset(dut.link2.chan_reset | dut.link2.word_fifo_rst),
    .write_count(dut.link2.frame.write_count), .write_count_gray(dut.link2.frame.write_count_gray),
    .seen_gray(dut.link2.core.write_count_seen), .written(dut.link2.core.written),
    .read_count(dut.link2.core.read_count));

  // ==========================================================================
  // Gray counts of the crossing table
  // ==========================================================================
  // The gate netlist keeps none of these counts under a name the testbench
  // can reach, so its smoke build leaves the assertion out.
`ifndef GATE_NETLIST
  tb_gray_assert #(.NAME("link0_write"), .WIDTH(8)) gray_link0_write (
    .source_clk(dut.link0.word_clk), .destination_clk(dut.core_clk),
    .held(dut.link0.chan_reset), .gray(dut.link0.write_count_gray));
  tb_gray_assert #(.NAME("link0_read"), .WIDTH(8)) gray_link0_read (
    .source_clk(dut.core_clk), .destination_clk(dut.link0.word_clk),
    .held(dut.link0.word_fifo_rst), .gray(dut.link0.read_count_gray));
  tb_gray_assert #(.NAME("link1_write"), .WIDTH(8)) gray_link1_write (
    .source_clk(dut.link1.word_clk), .destination_clk(dut.core_clk),
    .held(dut.link1.chan_reset), .gray(dut.link1.write_count_gray));
  tb_gray_assert #(.NAME("link1_read"), .WIDTH(8)) gray_link1_read (
    .source_clk(dut.core_clk), .destination_clk(dut.link1.word_clk),
    .held(dut.link1.word_fifo_rst), .gray(dut.link1.read_count_gray));
  tb_gray_assert #(.NAME("link2_write"), .WIDTH(8)) gray_link2_write (
    .source_clk(dut.link2.word_clk), .destination_clk(dut.core_clk),
    .held(dut.link2.chan_reset), .gray(dut.link2.write_count_gray));
  tb_gray_assert #(.NAME("link2_read"), .WIDTH(8)) gray_link2_read (
    .source_clk(dut.core_clk), .destination_clk(dut.link2.word_clk),
    .held(dut.link2.word_fifo_rst), .gray(dut.link2.read_count_gray));

  for (genvar p = 0; p < 4; p++) begin : gray_pair
    tb_gray_assert #(.NAME($sformatf("pair%0d_write", p))) write_count (
      .source_clk(dut.core_clk), .destination_clk(dut.tx_clk), .held(1'b0),
      .gray(dut.pair[p].feed.write_gray));
    tb_gray_assert #(.NAME($sformatf("pair%0d_retire", p))) retire_count (
      .source_clk(dut.tx_clk), .destination_clk(dut.core_clk), .held(1'b0),
      .gray(dut.pair[p].feed.retire_gray));
  end

  tb_gray_assert #(.NAME("receive_slots"), .WIDTH(3)) gray_receive_slots (
    .source_clk(dut.mgmt_rx_clk), .destination_clk(dut.core_clk),
    .held(dut.mgmt.receive.core_rst), .gray(dut.mgmt.receive.write_slots_gray));
  tb_gray_assert #(.NAME("receive_drops"), .WIDTH(16)) gray_receive_drops (
    .source_clk(dut.mgmt_rx_clk), .destination_clk(dut.core_clk),
    .held(dut.mgmt.receive.core_rst), .gray(dut.mgmt.receive.drop_gray));
  tb_gray_assert #(.NAME("receive_read"), .WIDTH(3)) gray_receive_read (
    .source_clk(dut.core_clk), .destination_clk(dut.mgmt_rx_clk),
    .held(dut.mgmt.receive.rx_flush), .gray(dut.mgmt.receive.read_slots_gray));
  tb_gray_assert #(.NAME("reply_slots"), .WIDTH(3)) gray_reply_slots (
    .source_clk(dut.core_clk), .destination_clk(dut.tx_clk),
    .held(dut.mgmt.transmit.tx_flush), .gray(dut.mgmt.transmit.write_slots_gray));
  tb_gray_assert #(.NAME("reply_read"), .WIDTH(3)) gray_reply_read (
    .source_clk(dut.tx_clk), .destination_clk(dut.core_clk),
    .held(dut.mgmt.transmit.core_rst), .gray(dut.mgmt.transmit.read_slots_gray));
  tb_gray_assert #(.NAME("reply_sent"), .WIDTH(16)) gray_reply_sent (
    .source_clk(dut.tx_clk), .destination_clk(dut.core_clk),
    .held(dut.mgmt.transmit.core_rst), .gray(dut.mgmt.transmit.sent_gray));

  function automatic longint gray_steps();
    longint total;
    total = gray_link0_write.steps + gray_link0_read.steps + gray_link1_write.steps +
            gray_link1_read.steps + gray_link2_write.steps + gray_link2_read.steps +
            gray_receive_slots.steps + gray_receive_drops.steps + gray_receive_read.steps +
            gray_reply_slots.steps + gray_reply_read.steps + gray_reply_sent.steps;
    total += gray_pair[0].write_count.steps + gray_pair[0].retire_count.steps;
    total += gray_pair[1].write_count.steps + gray_pair[1].retire_count.steps;
    total += gray_pair[2].write_count.steps + gray_pair[2].retire_count.steps;
    total += gray_pair[3].write_count.steps + gray_pair[3].retire_count.steps;
    return total;
  endfunction

  function automatic int gray_violations();
    int total;
    total = gray_link0_write.violations + gray_link0_read.violations +
            gray_link1_write.violations + gray_link1_read.violations +
            gray_link2_write.violations + gray_link2_read.violations +
            gray_receive_slots.violations + gray_receive_drops.violations +
            gray_receive_read.violations + gray_reply_slots.violations +
            gray_reply_read.violations + gray_reply_sent.violations;
    total += gray_pair[0].write_count.violations + gray_pair[0].retire_count.violations;
    total += gray_pair[1].write_count.violations + gray_pair[1].retire_count.violations;
    total += gray_pair[2].write_count.violations + gray_pair[2].retire_count.violations;
    total += gray_pair[3].write_count.violations + gray_pair[3].retire_count.violations;
    return total;
  endfunction
`else
  function automatic longint gray_steps();
    return 0;
  endfunction

  function automatic int gray_violations();
    return 0;
  endfunction
`endif

  // ==========================================================================
  // Event log
  // ==========================================================================
  int     event_fd   = 0;
  longint core_cycle = 0;
  int     tb_errors  = 0;

  task automatic error(input string text);
    tb_errors++;
    $display("TB ERROR at %0t: %s", $realtime, text);
    if (event_fd != 0) $fwrite(event_fd, "E %0.0f %s\n", $realtime, text);
  endtask

  longint delivered_last [3] = '{-1, -1, -1};

  realtime core_edge = 0;

  always @(posedge dut.core_clk) begin
    core_cycle++;
    core_edge = $realtime;
    for (int n = 0; n < 3; n++)
      if (dut.rec_valid[n] && dut.rec_ready[n]) begin
        delivered_last[n] = longint'(dut.rec[n].cseq);
        if (event_fd != 0)
          $fwrite(event_fd, "D %0d %0.0f %0d %044x\n", n, $realtime, core_cycle, dut.rec[n]);
      end
  end

  // Records as the validator issues them, one a slot at most. The gate
  // netlist and the pass-through image have no validator input to watch.
`ifndef GATE_NETLIST
  if (!PASS_THROUGH) begin : issue_log
    for (genvar n = 0; n < 3; n++) begin : channel
      always @(posedge dut.core_clk)
        if (dut.core_full.channel[n].book_valid && dut.core_full.channel[n].book_ready
            && event_fd != 0)
          $fwrite(event_fd, "V %0d %0.0f %044x\n", n, $realtime, dut.core_full.channel[n].book_rec);
    end
  end
`endif

  // ==========================================================================
  // Snapshot walk turns
  // ==========================================================================
  // One W line per turn of the walk: start, end, channel, instrument and
  // whether the capture was taken (state SCAN, 3). A turn ends in state
  // NEXT (11). The runner matches the turns against the frames of A3 and B3
  // and the reset nets, so a wrong state code fails there.
  logic [1:0] walk_channel;
  logic [7:0] walk_instrument;
  logic [3:0] walk_state;
  logic       walk_token_free;
  logic       walk_mark_pending;
  logic [2:0] walk_captured;
  int         walk_turns = 0;

`ifndef GATE_NETLIST
  if (!PASS_THROUGH) begin : walk_log
    assign walk_channel      = dut.core_full.snapshot.channel;
    assign walk_instrument   = dut.core_full.snapshot.snap_instrument;
    assign walk_state        = dut.core_full.snapshot.state;
    assign walk_token_free   = dut.core_full.snapshot.token_free;
    assign walk_mark_pending = dut.core_full.snapshot.mark_pending;
    assign walk_captured     = {dut.core_full.snap_done[2], dut.core_full.snap_done[1],
                                dut.core_full.snap_done[0]};

    realtime turn_start = 0;
    bit      captured   = 1'b0;

    always @(posedge dut.core_clk)
      if (dut.core_rst) begin
        turn_start = $realtime;
        captured   = 1'b0;
      end else begin
        if (dut.core_full.snapshot.state == 4'd3) captured = 1'b1;
        if (dut.core_full.snapshot.state == 4'd11) begin
          walk_turns++;
          if (event_fd != 0)
            $fwrite(event_fd, "W %0.0f %0.0f %0d %0d %0d\n", turn_start, $realtime,
                    dut.core_full.snapshot.channel, dut.core_full.snapshot.snap_instrument,
                    captured);
          turn_start = $realtime;
          captured   = 1'b0;
        end
      end
    // One P line per snapshot capture: the core edge that registered the
    // validator's done flag, when both rows and the sequences are held. It
    // is read at the falling edge after it, so the value is settled.
    for (genvar n = 0; n < 3; n++) begin : capture_log
      always @(negedge dut.core_clk)
        if (!dut.core_rst && dut.core_full.snap_done[n] && event_fd != 0)
          $fwrite(event_fd, "P %0.0f %0d %0d\n", core_edge, n, dut.core_full.snapshot.snap_instrument);
    end
  end else begin : no_walk_log
    assign walk_channel      = '0;
    assign walk_instrument   = '0;
    assign walk_state        = '0;
    assign walk_token_free   = 1'b0;
    assign walk_mark_pending = 1'b0;
    assign walk_captured     = '0;
  end

  // ==========================================================================
  // First cycles after a channel reset
  // ==========================================================================
  // One X line per release: the core edge, counted from the first edge
  // after the release, at which the record input of the channel (the
  // record stage, or the pass-through in its image) was first ready, and in
  // the full image the edges at which the walk's request to the channel's
  // validator was first valid and at which the walk saw it taken. The walk
  // is not reset with a channel, so its request can stand when the reset
  // ends.
  for (genvar n = 0; n < 3; n++) begin : first_access
    logic walk_valid;
    logic walk_taken;

    if (!PASS_THROUGH) begin : walk_request
      assign walk_valid = dut.core_full.snap_req_valid[n];
      assign walk_taken = dut.core_full.snapshot.request_taken[n];
    end else begin : no_walk
      assign walk_valid = 1'b0;
      assign walk_taken = 1'b0;
    end

    initial forever begin
      int ready;
      int offered;
      int taken;
      int cycle;
      @(negedge dut.chan_rst[n]);
      ready   = 0;
      offered = 0;
      taken   = 0;
      cycle   = 0;
      while (cycle < 4000 && (ready == 0 || (!PASS_THROUGH && taken == 0))
             && !dut.chan_rst[n] && !dut.core_rst) begin
        @(posedge dut.core_clk);
        cycle++;
        if (ready == 0 && dut.rec_ready[n]) ready = cycle;
        if (offered == 0 && walk_valid) offered = cycle;
        else if (offered != 0 && taken == 0 && walk_taken) taken = cycle;
      end
      if (event_fd != 0)
        $fwrite(event_fd, "X %0.0f chan%0d %0d %0d %0d\n", $realtime, n, ready, offered, taken);
    end
  end

  // ==========================================================================
  // Host channel reset length
  // ==========================================================================
  // Core edges from the register bank's reset pulse to the first edge that
  // sees the channel in reset, and the number of edges that see it in
  // reset, for the last host channel reset of any channel. A forced pulse
  // takes its phase from them.
  int pulse_delay  = 0;
  int pulse_length = 0;
  int pulse_width  = 0;
  int pulse_run    = 0;

  always @(posedge dut.core_clk)
    if (dut.host_chan_reset != '0)
      pulse_run++;
    else if (pulse_run != 0) begin
      pulse_width = pulse_run;
      pulse_run   = 0;
    end

  for (genvar n = 0; n < 3; n++) begin : pulse_measure
    initial forever begin
      int delay;
      int length;
      @(posedge dut.core_clk);
      if (dut.host_chan_reset[n] && !dut.core_rst) begin
        delay  = 0;
        length = 0;
        while (!dut.chan_rst[n] && delay < 8) begin
          @(posedge dut.core_clk);
          delay++;
        end
        while (dut.chan_rst[n] && !dut.core_rst) begin
          length++;
          @(posedge dut.core_clk);
        end
        if (delay < 8 && !dut.core_rst) begin
          pulse_delay  = delay;
          pulse_length = length;
        end
      end
    end
  end
`endif

  // word-domain resets asked for by the engines' link events
  always @(engine0.word_reset_event) if (!host.send(engine0.word_reset_frame)) error("no word-reset frame");
  always @(engine1.word_reset_event) if (!host.send(engine1.word_reset_frame)) error("no word-reset frame");
  always @(engine2.word_reset_event) if (!host.send(engine2.word_reset_frame)) error("no word-reset frame");

  // No transfer is taken while the logic behind the port is in reset.
  always @(posedge dut.core_clk)
    for (int n = 0; n < 3; n++) begin
      if (dut.chan_rst[n] && dut.rec_valid[n] && dut.rec_ready[n])
        error($sformatf("record taken on channel %0d during its channel reset", n));
      if (dut.chan_rst[n] && dut.ent_valid[n] && dut.ent_ready[n])
        error($sformatf("entry taken on pair %0d during its channel reset", n));
    end

  always @(dut.core_rst)       if (event_fd != 0) $fwrite(event_fd, "R %0.0f core %0d %0d\n", $realtime, dut.core_rst, core_cycle);
  always @(dut.chan_rst[0])    if (event_fd != 0) $fwrite(event_fd, "R %0.0f chan0 %0d %0d\n", $realtime, dut.chan_rst[0], core_cycle);
  always @(dut.chan_rst[1])    if (event_fd != 0) $fwrite(event_fd, "R %0.0f chan1 %0d %0d\n", $realtime, dut.chan_rst[1], core_cycle);
  always @(dut.chan_rst[2])    if (event_fd != 0) $fwrite(event_fd, "R %0.0f chan2 %0d %0d\n", $realtime, dut.chan_rst[2], core_cycle);
  always @(dut.tx_rst)         if (event_fd != 0) $fwrite(event_fd, "R %0.0f tx %0d %0d\n", $realtime, dut.tx_rst, core_cycle);
  always @(dut.mgmt_rx_rst)    if (event_fd != 0) $fwrite(event_fd, "R %0.0f mgmt_rx %0d %0d\n", $realtime, dut.mgmt_rx_rst, core_cycle);
  always @(dut.link0.word_rst) if (event_fd != 0) $fwrite(event_fd, "R %0.0f link0 %0d %0d\n", $realtime, dut.link0.word_rst, core_cycle);
  always @(dut.link1.word_rst) if (event_fd != 0) $fwrite(event_fd, "R %0.0f link1 %0d %0d\n", $realtime, dut.link1.word_rst, core_cycle);
  always @(dut.link2.word_rst) if (event_fd != 0) $fwrite(event_fd, "R %0.0f link2 %0d %0d\n", $realtime, dut.link2.word_rst, core_cycle);
  always @(board_reset_n)      if (event_fd != 0) $fwrite(event_fd, "R %0.0f board %0d %0d\n", $realtime, !board_reset_n, core_cycle);

  // walk hold of the snapshot pair's discard
`ifndef GATE_NETLIST
  if (!PASS_THROUGH) begin : hold_log
    always @(dut.snapshot_hold)
      if (event_fd != 0) $fwrite(event_fd, "R %0.0f hold %0d %0d\n", $realtime, dut.snapshot_hold, core_cycle);
  end
`endif

  // PHY reset pins, asserted when low, and the power reset behind them. No
  // change announces the levels at power-up, so they are written once first.
`ifndef GATE_NETLIST
  always @(dut.clocks.power_reset)
    if (event_fd != 0) $fwrite(event_fd, "R %0.0f power %0d %0d\n", $realtime, dut.clocks.power_reset, core_cycle);
`endif
  for (genvar k = 0; k < 3; k++) begin : phy_log
    initial begin
      wait (event_fd != 0);
      $fwrite(event_fd, "R %0.0f phy%0d %0d %0d\n", $realtime, k, !phy_reset_n[k], core_cycle);
    end
    always @(phy_reset_n[k])
      if (event_fd != 0 && $realtime > 0) $fwrite(event_fd, "R %0.0f phy%0d %0d %0d\n", $realtime, k, !phy_reset_n[k], core_cycle);
  end

  // ==========================================================================
  // Restart placement
  // ==========================================================================
  // One O line when a channel reset asserts on pair n (n = 0 to 2), and on
  // pair 3 when a core reset ends and when the discard request rises: the
  // datagrams that the packer has closed since the power reset, the restart
  // copies that its skid has handed out, and on pair 3 the mark-owed flag
  // and the walk's own pending mark and entries in flight, so that the
  // runner can see where a reset met the restart datagrams.
`ifndef GATE_NETLIST
  if (!PASS_THROUGH) begin : placement_log
    task automatic placement(input int pair, input string what);
      int closed;
      int taken;
      case (pair)
        0: begin closed = int'(dut.pair[0].feed.packer.packet_sequence); taken = int'(dut.pair[0].feed.skid.copy_count); end
        1: begin closed = int'(dut.pair[1].feed.packer.packet_sequence); taken = int'(dut.pair[1].feed.skid.copy_count); end
        2: begin closed = int'(dut.pair[2].feed.packer.packet_sequence); taken = int'(dut.pair[2].feed.skid.copy_count); end
        default: begin closed = int'(dut.pair[3].feed.packer.packet_sequence); taken = int'(dut.pair[3].feed.skid.copy_count); end
      endcase
      if (event_fd != 0)
        $fwrite(event_fd, "O %0.0f %0d %s %0d %0d %0d %0d %0d\n", $realtime, pair, what, closed,
                tx_pkg::RESTART_COPIES - taken, dut.pair[3].feed.mark_unretired,
                dut.core_full.snapshot.mark_pending, dut.core_full.snapshot.entries_open);
    endtask

    always @(posedge dut.chan_rst[0]) placement(0, "chan");
    always @(posedge dut.chan_rst[1]) placement(1, "chan");
    always @(posedge dut.chan_rst[2]) placement(2, "chan");
    always @(negedge dut.core_rst)    placement(3, "core");
    always @(posedge dut.snapshot_discard) placement(3, "discard");
  end
`endif

  // ==========================================================================
  // Reader retires
  // ==========================================================================
  // One N line per retire of a pair's reader, in retire order: pair, time,
  // the discard flag of a flush, the skip flag and the ports that sent the
  // frame. Neither the retire count nor the packer's write count is reset,
  // so the n-th N line of a pair is the n-th datagram that its packer closed.
  int retire_lines = 0;

`ifndef GATE_NETLIST
  for (genvar p = 0; p < 4; p++) begin : retire_log
    always @(posedge dut.tx_clk)
      if (dut.pair[p].feed.reader.retire_now && event_fd != 0) begin
        retire_lines++;
        $fwrite(event_fd, "N %0d %0.0f %0d %0d %0d %0d\n", p, $realtime,
                dut.pair[p].feed.reader.discard, dut.pair[p].feed.reader.skip,
                dut.pair[p].feed.reader.sending_a, dut.pair[p].feed.reader.sending_b);
      end
  end
`endif

  // ==========================================================================
  // Port registers static while enabled
  // ==========================================================================
  // The address, port and TTL fields cross to tx_clk without a synchronizer,
  // so they must hold while the tx_clk copy of the enable is set.
  for (genvar p = 0; p < 4; p++) begin : port_hold
    mdp_pkg::port_cfg_t last_a;
    mdp_pkg::port_cfg_t last_b;
    mdp_pkg::port_cfg_t now_a;
    mdp_pkg::port_cfg_t now_b;
    always @(posedge dut.tx_clk) begin
      now_a        = dut.cfg_a[p];
      now_b        = dut.cfg_b[p];
      now_a.enable = 1'b0;
      now_b.enable = 1'b0;
      if (dut.pair[p].feed.mac_a.enable_sync && now_a != last_a)
        error($sformatf("port A%0d register changed while enabled", p));
      if (dut.pair[p].feed.mac_b.enable_sync && now_b != last_b)
        error($sformatf("port B%0d register changed while enabled", p));
      last_a = now_a;
      last_b = now_b;
    end
  end

  // ==========================================================================
  // Forced faults, to show that the assertions fire
  // ==========================================================================
  int                 force_fault_link = -1;
  mdp_pkg::port_cfg_t forced_cfg;

  initial begin
    if ($test$plusargs("force_port_fault")) begin
      wait (core_cycle > 4000);
      $display("TB: forcing the TTL of port B2 while it is enabled");
      forced_cfg     = dut.cfg_b[2];
      forced_cfg.ttl = 8'd99;
      force dut.cfg_b[2] = forced_cfg;
      #50000;
      release dut.cfg_b[2];
    end
  end

  initial begin
    if ($value$plusargs("force_fifo_fault=%d", force_fault_link)) begin
      wait (core_cycle > 4000);
      $display("TB: forcing the synchronized count of link %0d ahead", force_fault_link);
      case (force_fault_link)
        0: begin force dut.link0.core.written = dut.link0.frame.write_count + 8'd3; #50000; release dut.link0.core.written; end
        1: begin force dut.link1.core.written = dut.link1.frame.write_count + 8'd3; #50000; release dut.link1.core.written; end
        default: begin force dut.link2.core.written = dut.link2.frame.write_count + 8'd3; #50000; release dut.link2.core.written; end
      endcase
    end
  end

`ifndef GATE_NETLIST
  logic [3:0] forced_gray;

  initial begin
    if ($test$plusargs("force_gray_fault")) begin
      wait (core_cycle > 4000);
      $display("TB: flipping two bits of the descriptor write count of pair 0");
      @(posedge dut.core_clk);
      forced_gray = dut.pair[0].feed.write_gray ^ 4'b0101;
      force dut.pair[0].feed.write_gray = forced_gray;
      @(posedge dut.core_clk);
      release dut.pair[0].feed.write_gray;
    end
  end
`endif

  // ==========================================================================
  // Script
  // ==========================================================================
  string case_dir;
  string out_dir;
  int    script_fd;
  string line;
  string command;
  int    fields;
  int    arg0;
  int    arg1;
  real   real0;
  real   real1;
  real   real2;
  int    line_number = 0;
  longint timeout_ns = 2000000;

  function automatic int engine_records(input int link);
    case (link)
      0: return engine0.records;
      1: return engine1.records;
      default: return engine2.records;
    endcase
  endfunction

  function automatic int engine_sent(input int link);
    case (link)
      0: return engine0.first_sent;
      1: return engine1.first_sent;
      default: return engine2.first_sent;
    endcase
  endfunction

  function automatic int engine_acked(input int link);
    case (link)
      0: return engine0.acknowledged_records();
      1: return engine1.acknowledged_records();
      default: return engine2.acknowledged_records();
    endcase
  endfunction

  function automatic longint engine_base(input int link);
    case (link)
      0: return engine0.base_cseq;
      1: return engine1.base_cseq;
      default: return engine2.base_cseq;
    endcase
  endfunction

  function automatic void engine_hold(input int link, input int index);
    case (link)
      0: engine0.hold_index = index;
      1: engine1.hold_index = index;
      default: engine2.hold_index = index;
    endcase
  endfunction

  function automatic void engine_floor(input int link, input int index);
    case (link)
      0: engine0.rejoin_floor = engine0.base_cseq + longint'(index);
      1: engine1.rejoin_floor = engine1.base_cseq + longint'(index);
      default: engine2.rejoin_floor = engine2.base_cseq + longint'(index);
    endcase
  endfunction

  function automatic int port_frames(input string port);
    case (port)
      "A0": return capture_a0.frames;
      "A1": return capture_a1.frames;
      "A2": return capture_a2.frames;
      "A3": return capture_a3.frames;
      "B0": return capture_b0.frames;
      "B1": return capture_b1.frames;
      "B2": return capture_b2.frames;
      "B3": return capture_b3.frames;
      default: return capture_mgmt.frames;
    endcase
  endfunction

  function automatic int all_acked();
    return int'(engine_acked(0) >= engine_records(0) && engine_acked(1) >= engine_records(1)
                && engine_acked(2) >= engine_records(2));
  endfunction

  task automatic wait_reset_end(input string name);
    case (name)
      "core":    @(negedge dut.core_rst);
      "chan0":   @(negedge dut.chan_rst[0]);
      "chan1":   @(negedge dut.chan_rst[1]);
      "chan2":   @(negedge dut.chan_rst[2]);
      "tx":      @(negedge dut.tx_rst);
      "mgmt_rx": @(negedge dut.mgmt_rx_rst);
      "link0":   @(negedge dut.link0.word_rst);
      "link1":   @(negedge dut.link1.word_rst);
      "link2":   @(negedge dut.link2.word_rst);
      default:   error($sformatf("unknown reset %s", name));
    endcase
  endtask

  task automatic arm(input string name, input int frame);
    fork
      begin
        wait_reset_end(name);
        $fwrite(event_fd, "H %0.0f armed %s %0d\n", $realtime, name, frame);
        if (!host.send(frame)) error($sformatf("no management frame %0d", frame));
      end
    join_none
  endtask

  task automatic stop_mgmt_clock(input real duration_ns);
    fork
      begin
        host.clock_stopped = 1'b1;
        #(duration_ns * 1000.0);
        host.clock_stopped = 1'b0;
      end
    join_none
  endtask

  task automatic configure_link(input int link, input real ppm, input real wander, input real period_ns);
    case (link)
      0: begin engine0.ppm_offset = ppm; engine0.ppm_wander = wander; engine0.wander_period_ns = period_ns; end
      1: begin engine1.ppm_offset = ppm; engine1.ppm_wander = wander; engine1.wander_period_ns = period_ns; end
      default: begin engine2.ppm_offset = ppm; engine2.ppm_wander = wander; engine2.wander_period_ns = period_ns; end
    endcase
  endtask

  task automatic wait_until(input string what, input int link, input int count, input longint limit_ns);
    realtime deadline;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    forever begin
      if (what == "sent" && engine_sent(link) >= count) break;
      if (what == "acked" && engine_acked(link) >= count) break;
      if (what == "delivered" && (count == 0 || delivered_last[link] >= engine_base(link) + longint'(count) - 1))
        break;
      if (what == "all" && all_acked() != 0) break;
      if ($realtime > deadline) begin
        error($sformatf("time-out waiting for %s %0d %0d", what, link, count));
        break;
      end
      #10000;
    end
  endtask

  // byte offsets in a captured reply frame, preamble included
  localparam int REPLY_TAG  = 54;
  localparam int REPLY_DATA = 62;

  function automatic logic [31:0] reply_word(input int offset);
    if (capture_mgmt.last_frame.size() < offset + 4) return '0;
    return {capture_mgmt.last_frame[offset], capture_mgmt.last_frame[offset + 1],
            capture_mgmt.last_frame[offset + 2], capture_mgmt.last_frame[offset + 3]};
  endfunction

  // next reply that carries the tag
  task automatic wait_reply(input int tag, input realtime deadline, output bit found);
    int seen;
    found = 1'b0;
    seen  = capture_mgmt.frames;
    while (!found && $realtime < deadline) begin
      #10000;
      if (capture_mgmt.frames != seen) begin
        seen = capture_mgmt.frames;
        if (reply_word(REPLY_TAG) == 32'(tag)) found = 1'b1;
      end
    end
  endtask

  task automatic request(input int frame, input int tag);
    bit found;
    if (!host.send(frame)) begin
      error($sformatf("no management frame %0d", frame));
      return;
    end
    wait_reply(tag, $realtime + 500000000.0, found);
    if (!found) error($sformatf("no reply to request %0d", frame));
  endtask

  // Sends a read request again until the reply's word at offset, masked,
  // equals the value.
  task automatic poll(input int frame, input int offset, input int mask, input int value,
                      input int tag, input longint limit_ns);
    realtime deadline;
    bit      found;
    logic [31:0] word;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    forever begin
      if (!host.send(frame)) begin
        error($sformatf("no management frame %0d", frame));
        break;
      end
      wait_reply(tag, deadline, found);
      if (!found) begin
        error($sformatf("no reply to polled frame %0d", frame));
        break;
      end
      word = reply_word(offset);
      if ((word & mask) == value) break;
      if ($realtime > deadline) begin
        error($sformatf("poll of frame %0d ended at 0x%08x", frame, word));
        break;
      end
      #2000000;
    end
  endtask

  // Waits until the snapshot walk is at the channel, at an instrument below
  // the limit, so that a channel reset asked for now lands inside its turn.
  task automatic wait_walk(input int channel, input int below, input longint limit_ns);
`ifndef GATE_NETLIST
    realtime deadline;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    if (!PASS_THROUGH)
      forever begin
        if (walk_channel == 2'(channel) && int'(walk_instrument) < below) break;
        if ($realtime > deadline) begin
          error($sformatf("time-out waiting for the walk at channel %0d", channel));
          break;
        end
        #10000;
      end
`endif
  endtask

  // ==========================================================================
  // Forced channel reset
  // ==========================================================================
  // Forces the register bank's reset line of one channel high for exactly
  // one core cycle. The walk leaves IDLE, REQUEST or WAIT for NEXT at the
  // first edge that sees its channel in reset and then alternates between
  // IDLE and NEXT, while from NEXT it goes to IDLE first. It offers its next
  // request at the first edge after the release only if it holds IDLE at
  // the last edge in reset. An even number of edges in reset therefore needs
  // the walk in REQUEST at the first of them, and an odd number needs it in
  // NEXT, which it enters from FINISH with the token register free.
  localparam int WALK_REQUEST = 1;
  localparam int WALK_FINISH  = 10;
  localparam int WALK_NEXT    = 11;

  logic [2:0] pulse_lines;

  // One-cycle pulse from a falling edge, with the walk state at the first
  // edge after it. A released line keeps its forced value until its driver
  // changes, so it is forced low for a cycle before the release.
  task automatic force_reset_pulse(input int channel, output int first_state);
`ifndef GATE_NETLIST
    if (dut.host_chan_reset != '0) error("forced channel reset meets a register bank reset pulse");
    pulse_lines = 3'(1 << channel);
    force dut.host_chan_reset = pulse_lines;
    @(negedge dut.core_clk);
    first_state = int'(walk_state);
    if (!dut.chan_rst[channel]) error("forced channel reset not asserted one cycle after the pulse");
    pulse_lines = '0;
    force dut.host_chan_reset = pulse_lines;
    @(negedge dut.core_clk);
    release dut.host_chan_reset;
`else
    first_state = 0;
`endif
  endtask

  // Waits for the end of a forced reset and checks that its line was held
  // for one cycle.
  task automatic end_forced_reset(input int channel, input string what);
`ifndef GATE_NETLIST
    if (dut.chan_rst[channel]) @(negedge dut.chan_rst[channel]);
    repeat (4) @(posedge dut.core_clk);
    if (pulse_width != 1)
      error($sformatf("%s line held %0d cycles", what, pulse_width));
`endif
  endtask

  task automatic pulse_channel_reset(input int channel, input int below, input longint limit_ns);
`ifndef GATE_NETLIST
    realtime deadline;
    int      planned;
    int      length;
    int      first_state;
    bit      outside;
    bit      ready;

    deadline    = $realtime + real'(limit_ns) * 1000.0;
    planned     = 0;
    length      = pulse_length;
    first_state = 0;

    // phase in the walk
    if (!PASS_THROUGH) begin
      if (length == 0 || pulse_delay != 1)
        error($sformatf("forced channel reset: no earlier host channel reset measured (delay %0d, length %0d)",
                        pulse_delay, length));
      planned = length % 2 == 0 ? WALK_REQUEST : WALK_NEXT;
      wait_walk(channel, below, limit_ns);
      outside = 1'b0;
      forever begin
        @(negedge dut.core_clk);
        ready = walk_channel == 2'(channel) && int'(walk_instrument) < below;
        if (planned == WALK_REQUEST && ready && int'(walk_state) == WALK_REQUEST && outside) break;
        if (planned == WALK_NEXT && ready && int'(walk_state) == WALK_FINISH && walk_token_free) break;
        outside = int'(walk_state) != WALK_REQUEST;
        if ($realtime > deadline) begin
          error($sformatf("time-out waiting for the walk's phase at channel %0d", channel));
          break;
        end
      end
    end else
      @(negedge dut.core_clk);

    force_reset_pulse(channel, first_state);
    $fwrite(event_fd, "F %0.0f chan%0d %0d %0d %0d\n", $realtime, channel, length, planned,
            first_state);
    if (!PASS_THROUGH && first_state != planned)
      error($sformatf("forced channel reset found the walk in state %0d at its first edge, %0d planned",
                      first_state, planned));

    end_forced_reset(channel, "forced channel reset");
    if (!PASS_THROUGH && pulse_length != length)
      error($sformatf("forced channel reset held %0d edges, its phase was set for %0d",
                      pulse_length, length));
`else
    error("forced channel reset: not available on the gate netlist");
`endif
  endtask

  // ==========================================================================
  // Walk capture wait
  // ==========================================================================
  task automatic await_capture(input int channel, input int instrument, input longint limit_ns,
                               output bit found);
`ifndef GATE_NETLIST
    realtime deadline;
    found = 1'b0;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    forever begin
      @(negedge dut.core_clk);
      if (walk_captured[channel] && walk_channel == 2'(channel) && int'(walk_instrument) == instrument)
        break;
      if ($realtime > deadline) begin
        error($sformatf("time-out waiting for the capture of channel %0d instrument %0d", channel,
                        instrument));
        return;
      end
    end
    found = 1'b1;
`else
    found = 1'b0;
`endif
  endtask

  // ==========================================================================
  // Channel reset behind a snapshot capture
  // ==========================================================================
  // Waits for the validator's capture of one instrument for the walk and
  // forces the channel's reset line from the falling edge after it. The
  // walk takes the capture at the next edge and the reset asserts after
  // it, so the entry is sent after the reset. A K line gives the pulse,
  // the instrument and the capture edge.
  task automatic capture_channel_reset(input int channel, input int instrument, input longint limit_ns);
`ifndef GATE_NETLIST
    realtime captured;
    int      first_state;
    bit      found;

    if (PASS_THROUGH) begin
      error("capture channel reset: the pass-through image has no walk");
      return;
    end
    await_capture(channel, instrument, limit_ns, found);
    if (!found) return;
    captured = core_edge;

    force_reset_pulse(channel, first_state);
    $fwrite(event_fd, "K %0.0f chan%0d %0d %0.0f %0d\n", $realtime, channel, instrument, captured,
            first_state);

    end_forced_reset(channel, "capture channel reset");
`else
    error("capture channel reset: not available on the gate netlist");
`endif
  endtask

  // ==========================================================================
  // Reader states and the transmit PLL
  // ==========================================================================
`ifndef GATE_NETLIST
  function automatic int reader_queued(input int pair);
    case (pair)
      0: return int'(4'(dut.pair[0].feed.reader.write_count - dut.pair[0].feed.reader.retire));
      1: return int'(4'(dut.pair[1].feed.reader.write_count - dut.pair[1].feed.reader.retire));
      2: return int'(4'(dut.pair[2].feed.reader.write_count - dut.pair[2].feed.reader.retire));
      default: return int'(4'(dut.pair[3].feed.reader.write_count - dut.pair[3].feed.reader.retire));
    endcase
  endfunction

  function automatic int reader_written(input int pair);
    case (pair)
      0: return int'(dut.pair[0].feed.reader.write_count);
      1: return int'(dut.pair[1].feed.reader.write_count);
      2: return int'(dut.pair[2].feed.reader.write_count);
      default: return int'(dut.pair[3].feed.reader.write_count);
    endcase
  endfunction

  function automatic bit reader_starting(input int pair);
    case (pair)
      0: return dut.pair[0].feed.reader.phase == tx_pkg::PHASE_PREAMBLE;
      1: return dut.pair[1].feed.reader.phase == tx_pkg::PHASE_PREAMBLE;
      2: return dut.pair[2].feed.reader.phase == tx_pkg::PHASE_PREAMBLE;
      default: return dut.pair[3].feed.reader.phase == tx_pkg::PHASE_PREAMBLE;
    endcase
  endfunction

  function automatic bit reader_flush(input int pair);
    case (pair)
      0: return dut.pair[0].feed.reader.flush_sync;
      1: return dut.pair[1].feed.reader.flush_sync;
      2: return dut.pair[2].feed.reader.flush_sync;
      default: return dut.pair[3].feed.reader.flush_sync;
    endcase
  endfunction

  function automatic bit reader_sending(input int pair);
    tx_pkg::phase_t phase;
    case (pair)
      0: phase = dut.pair[0].feed.reader.phase;
      1: phase = dut.pair[1].feed.reader.phase;
      2: phase = dut.pair[2].feed.reader.phase;
      default: phase = dut.pair[3].feed.reader.phase;
    endcase
    return phase != tx_pkg::PHASE_IDLE && phase != tx_pkg::PHASE_GAP;
  endfunction
`endif

  // Waits for a frame of the pair to start with at least count descriptors
  // queued after its own and the 4-bit write count at written, for at least
  // count queued, or for the flush request at the reader.
  task automatic wait_reader(input string what, input int pair, input int count, input int written,
                             input longint limit_ns);
`ifndef GATE_NETLIST
    realtime deadline;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    forever begin
      @(posedge dut.tx_clk);
      if (what == "frame_queued" && reader_starting(pair) && reader_queued(pair) >= count + 1
          && reader_written(pair) == written % 16) break;
      if (what == "queued" && reader_queued(pair) >= count) break;
      if (what == "flush_seen" && reader_flush(pair)) begin
        if (!reader_sending(pair))
          error($sformatf("flush request of pair %0d seen with no frame on the wire", pair));
        break;
      end
      if ($realtime > deadline) begin
        error($sformatf("time-out waiting for %s of pair %0d (%0d)", what, pair, count));
        break;
      end
    end
    $fwrite(event_fd, "G %0.0f %s %0d %0d\n", $realtime, what, pair, reader_queued(pair));
`else
    error($sformatf("%s: not available on the gate netlist", what));
`endif
  endtask

  // The PLL model keeps its clock running, so a lost lock is made by
  // forcing the lock output low. The transmit reset follows it.
  task automatic unlock_tx_pll(input real duration_ns);
`ifndef GATE_NETLIST
    $fwrite(event_fd, "U %0.0f %0.0f\n", $realtime, duration_ns * 1000.0);
    force dut.clocks.tx_lock = 1'b0;
    #(duration_ns * 1000.0);
    release dut.clocks.tx_lock;
`else
    error("transmit PLL unlock: not available on the gate netlist");
`endif
  endtask

  function automatic int packer_closed(input int pair);
`ifndef GATE_NETLIST
    case (pair)
      0: return int'(dut.pair[0].feed.packer.packet_sequence);
      1: return int'(dut.pair[1].feed.packer.packet_sequence);
      2: return int'(dut.pair[2].feed.packer.packet_sequence);
      default: return int'(dut.pair[3].feed.packer.packet_sequence);
    endcase
`else
    return 0;
`endif
  endfunction

  // Waits until the pair's packer has closed count datagrams since the
  // power reset, read at the falling core edge after each close.
  task automatic wait_closed(input int pair, input int count, input longint limit_ns);
    realtime deadline;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    while (packer_closed(pair) < count) begin
      @(negedge dut.core_clk);
      if ($realtime > deadline) begin
        error($sformatf("time-out waiting for %0d datagrams closed on pair %0d", count, pair));
        break;
      end
    end
    $fwrite(event_fd, "G %0.0f closed %0d %0d\n", $realtime, pair, packer_closed(pair));
  endtask

  // Channel reset forced once the channel's packer has closed count of
  // its power-up copies. From the ninth copy on the packer waits for a
  // retire before it takes the next, so the reset finds no copy taken and
  // not closed.
  task automatic copies_channel_reset(input int channel, input int count, input longint limit_ns);
`ifndef GATE_NETLIST
    int first_state;
    wait_closed(channel, count, limit_ns);
    force_reset_pulse(channel, first_state);
    end_forced_reset(channel, "copies channel reset");
`else
    error("copies channel reset: not available on the gate netlist");
`endif
  endtask

  // Transmit PLL unlocked once the snapshot pair's packer has closed count
  // datagrams since the power reset.
  task automatic copies_unlock(input int pair, input int count, input real duration_ns,
                               input longint limit_ns);
    wait_closed(pair, count, limit_ns);
    unlock_tx_pll(duration_ns);
  endtask

  // Transmit PLL unlocked, from a watcher started before the snapshot
  // enable, when the restart mark of the core reset has been started by the
  // walk (state MARK, 12, left with its last token made) or when its frame
  // is on the wire (the first frame of pair 3 after the watcher starts, 24
  // tx_clk cycles into its preamble). The walk step waits for the mark's
  // last token, not for the state alone, because on some clock draws the
  // discard then reached the walk with the mark still pending.
  localparam int WALK_MARK = 12;

  task automatic mark_unlock(input string where, input real duration_ns, input longint limit_ns);
`ifndef GATE_NETLIST
    fork
      begin
        realtime deadline;
        bit      marking;
        deadline = $realtime + real'(limit_ns) * 1000.0;
        marking  = 1'b0;
        forever begin
          if (where == "walk") begin
            @(negedge dut.core_clk);
            if (int'(walk_state) == WALK_MARK) marking = 1'b1;
            if (marking && !walk_mark_pending) break;
          end else begin
            @(posedge dut.tx_clk);
            if (reader_starting(3)) begin
              repeat (24) @(posedge dut.tx_clk);
              break;
            end
          end
          if ($realtime > deadline) begin
            error($sformatf("time-out waiting for the restart mark in the %s", where));
            break;
          end
        end
        $fwrite(event_fd, "G %0.0f mark_%s 3 %0d\n", $realtime, where, packer_closed(3));
        unlock_tx_pll(duration_ns);
      end
    join_none
`else
    error("mark unlock: not available on the gate netlist");
`endif
  endtask

  // Waits for the validator's capture of one instrument for the walk.
  task automatic wait_capture(input int channel, input int instrument, input longint limit_ns);
`ifndef GATE_NETLIST
    bit found;
    await_capture(channel, instrument, limit_ns, found);
    if (!found) return;
    $fwrite(event_fd, "J %0.0f %0d %0d\n", core_edge, channel, instrument);
`else
    error("capture wait: not available on the gate netlist");
`endif
  endtask

  task automatic wait_quiet(input real quiet_ns, input longint limit_ns);
    realtime deadline;
    deadline = $realtime + real'(limit_ns) * 1000.0;
    forever begin
      if (!host.busy() && $realtime - last_activity() >= quiet_ns * 1000.0) break;
      if ($realtime > deadline) begin
        error("time-out waiting for quiet ports");
        break;
      end
      #10000;
    end
  endtask

  task automatic close_logs();
    capture_a0.close_pcap();
    capture_a1.close_pcap();
    capture_a2.close_pcap();
    capture_a3.close_pcap();
    capture_b0.close_pcap();
    capture_b1.close_pcap();
    capture_b2.close_pcap();
    capture_b3.close_pcap();
    $fwrite(event_fd, "T %0.0f %0d errors %0d\n", $realtime, core_cycle, tb_errors);
    $fwrite(event_fd, "C capture_errors %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
            capture_a0.errors, capture_a1.errors, capture_a2.errors, capture_a3.errors,
            capture_b0.errors, capture_b1.errors, capture_b2.errors, capture_b3.errors,
            capture_mgmt.errors);
    $fwrite(event_fd, "C idle_noise %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
            capture_a0.idle_noise, capture_a1.idle_noise, capture_a2.idle_noise,
            capture_a3.idle_noise, capture_b0.idle_noise, capture_b1.idle_noise,
            capture_b2.idle_noise, capture_b3.idle_noise, capture_mgmt.idle_noise);
    $fwrite(event_fd, "C fifo_checks %0d %0d %0d\n", fifo_check0.checks, fifo_check1.checks,
            fifo_check2.checks);
    $fwrite(event_fd, "C fifo_violations %0d %0d %0d\n", fifo_check0.violations,
            fifo_check1.violations, fifo_check2.violations);
    $fwrite(event_fd, "C fifo_peak %0d %0d %0d\n", fifo_check0.peak, fifo_check1.peak,
            fifo_check2.peak);
    $fwrite(event_fd, "C gray_steps %0d\n", gray_steps());
    $fwrite(event_fd, "C gray_violations %0d\n", gray_violations());
    $fwrite(event_fd, "C back_errors %0d %0d %0d\n", engine0.back_errors, engine1.back_errors,
            engine2.back_errors);
    $fwrite(event_fd, "C markers %0d %0d %0d\n", engine0.markers_sent, engine1.markers_sent,
            engine2.markers_sent);
`ifndef GATE_NETLIST
    if (!PASS_THROUGH) $fwrite(event_fd, "C walk_turns %0d\n", walk_turns);
    $fwrite(event_fd, "C retire_log %0d\n", retire_lines);
`endif
    $fwrite(event_fd, "C mdio %0d %0d %0.0f %04x\n", phy.writes, phy.reads, phy.shortest,
            phy.registers[4]);
    $fwrite(event_fd, "C sent %0d %0d %0d acked %0d %0d %0d records %0d %0d %0d\n",
            engine_sent(0), engine_sent(1), engine_sent(2), engine_acked(0), engine_acked(1),
            engine_acked(2), engine_records(0), engine_records(1), engine_records(2));
    $fwrite(event_fd, "Z end\n");
    $fclose(event_fd);
  endtask

  initial begin
    int log_fd;
    bit done;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB ERROR: +case=<directory> missing");
      $finish;
    end
    if (!$value$plusargs("out=%s", out_dir)) out_dir = case_dir;
    void'($value$plusargs("timeout_ns=%d", timeout_ns));

    event_fd = $fopen({out_dir, "/events.log"}, "w");
    log_fd   = $fopen({out_dir, "/frames.log"}, "w");
    if (event_fd == 0 || log_fd == 0) begin
      $display("TB ERROR: cannot write into %s", out_dir);
      $finish;
    end
    fifo_check0.log_fd = event_fd;
    fifo_check1.log_fd = event_fd;
    fifo_check2.log_fd = event_fd;
    engine0.log_fd = event_fd;
    engine1.log_fd = event_fd;
    engine2.log_fd = event_fd;
    host.log_fd = event_fd;
    capture_mgmt.log_fd = log_fd;
    capture_a0.log_fd = log_fd;
    capture_a1.log_fd = log_fd;
    capture_a2.log_fd = log_fd;
    capture_a3.log_fd = log_fd;
    capture_b0.log_fd = log_fd;
    capture_b1.log_fd = log_fd;
    capture_b2.log_fd = log_fd;
    capture_b3.log_fd = log_fd;

    // one classic libpcap capture a feed port
    if (!capture_a0.open_pcap({out_dir, "/capture_A0.pcap"})) error("capture_A0.pcap not writable");
    if (!capture_a1.open_pcap({out_dir, "/capture_A1.pcap"})) error("capture_A1.pcap not writable");
    if (!capture_a2.open_pcap({out_dir, "/capture_A2.pcap"})) error("capture_A2.pcap not writable");
    if (!capture_a3.open_pcap({out_dir, "/capture_A3.pcap"})) error("capture_A3.pcap not writable");
    if (!capture_b0.open_pcap({out_dir, "/capture_B0.pcap"})) error("capture_B0.pcap not writable");
    if (!capture_b1.open_pcap({out_dir, "/capture_B1.pcap"})) error("capture_B1.pcap not writable");
    if (!capture_b2.open_pcap({out_dir, "/capture_B2.pcap"})) error("capture_B2.pcap not writable");
    if (!capture_b3.open_pcap({out_dir, "/capture_B3.pcap"})) error("capture_B3.pcap not writable");

    // inputs
    if (!engine0.load({case_dir, "/link0.txt"})) error("link 0 stream unreadable");
    if (!engine1.load({case_dir, "/link1.txt"})) error("link 1 stream unreadable");
    if (!engine2.load({case_dir, "/link2.txt"})) error("link 2 stream unreadable");
    if (!host.load({case_dir, "/mgmt.hex"})) error("management frames unreadable");

    script_fd = $fopen({case_dir, "/script.txt"}, "r");
    if (script_fd == 0) begin
      error("script unreadable");
      close_logs();
      $finish;
    end

    // watchdog
    fork
      begin
        #(real'(timeout_ns) * 1000.0);
        error("simulation time-out");
        close_logs();
        $finish;
      end
    join_none

    done = 1'b0;
    while (!done && !$feof(script_fd)) begin
      line = "";
      void'($fgets(line, script_fd));
      line_number++;
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command.len() == 0 || command.substr(0, 0) == "#") continue;
      $fwrite(event_fd, "H %0.0f %s", $realtime, line);

      case (command)
        "link_clock": begin
          fields = $sscanf(line, "%s %d %f %f %f", command, arg0, real0, real1, real2);
          configure_link(arg0, real0, real1, real2);
        end
        "mgmt_ppm": begin
          fields = $sscanf(line, "%s %f", command, real0);
          host.ppm_offset = real0;
        end
        "board_reset": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          board_reset_n = 1'b0;
          #(real'(arg0) * 1000.0);
          board_reset_n = 1'b1;
        end
        "start": begin
          engine0.started = 1'b1;
          engine1.started = 1'b1;
          engine2.started = 1'b1;
        end
        "delay": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          #(real'(arg0) * 1000.0);
        end
        "sent", "acked", "delivered": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          wait_until(command, arg0, arg1, timeout_ns);
        end
        "hold": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          engine_hold(arg0, arg1);
        end
        "floor": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          engine_floor(arg0, arg1);
        end
        "poll": begin
          int mask;
          int value;
          int tag;
          fields = $sscanf(line, "%s %d %d %h %h %h", command, arg0, arg1, mask, value, tag);
          poll(arg0, arg1, mask, value, tag, 2000000);
        end
        "request": begin
          fields = $sscanf(line, "%s %d %h", command, arg0, arg1);
          request(arg0, arg1);
        end
        "replies_more": begin
          int target;
          realtime deadline;
          fields = $sscanf(line, "%s %d", command, arg0);
          target   = capture_mgmt.frames + arg0;
          deadline = $realtime + 500000000.0;
          while (capture_mgmt.frames < target && $realtime < deadline) #10000;
          if (capture_mgmt.frames < target) error($sformatf("time-out waiting for %0d replies", arg0));
        end
        "frames_more": begin
          string port;
          int    target;
          realtime deadline;
          fields = $sscanf(line, "%s %s %d", command, port, arg0);
          target   = port_frames(port) + arg0;
          deadline = $realtime + real'(timeout_ns) * 1000.0;
          while (port_frames(port) < target && $realtime < deadline) #10000;
          if (port_frames(port) < target) error($sformatf("time-out waiting for %0d frames on %s", arg0, port));
        end
        "quiet": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          wait_quiet(real'(arg0), timeout_ns);
        end
        "mgmt": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          if (!host.send(arg0)) error($sformatf("no management frame %0d", arg0));
        end
        "arm": begin
          string name;
          fields = $sscanf(line, "%s %s %d", command, name, arg0);
          arm(name, arg0);
        end
        "chan_pulse": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          pulse_channel_reset(arg0, arg1, timeout_ns);
        end
        "capture_reset": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          capture_channel_reset(arg0, arg1, timeout_ns);
        end
        "walk_at": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          wait_walk(arg0, arg1, timeout_ns);
        end
        "frame_queued", "queued", "flush_seen": begin
          int written;
          written = 0;
          fields = $sscanf(line, "%s %d %d %d", command, arg0, arg1, written);
          wait_reader(command, arg0, arg1, written, timeout_ns);
        end
        "tx_unlock": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          unlock_tx_pll(real'(arg0));
        end
        "copies_reset": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          copies_channel_reset(arg0, arg1, timeout_ns);
        end
        "copies_unlock": begin
          int hold;
          fields = $sscanf(line, "%s %d %d %d", command, arg0, arg1, hold);
          copies_unlock(arg0, arg1, real'(hold), timeout_ns);
        end
        "mark_unlock": begin
          string where;
          fields = $sscanf(line, "%s %s %d", command, where, arg0);
          mark_unlock(where, real'(arg0), timeout_ns);
        end
        "capture_wait": begin
          fields = $sscanf(line, "%s %d %d", command, arg0, arg1);
          wait_capture(arg0, arg1, timeout_ns);
        end
        "reset_end": begin
          string name;
          fields = $sscanf(line, "%s %s", command, name);
          wait_reset_end(name);
        end
        "mgmt_clock_stop": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          stop_mgmt_clock(real'(arg0));
        end
        "phy_release": begin
          realtime deadline;
          fields   = $sscanf(line, "%s %d", command, arg0);
          deadline = real'(arg0) * 1000.0;
          while (phy_reset_n != 3'b111 && $realtime < deadline) #10000;
          if (phy_reset_n != 3'b111) error($sformatf("PHY resets %b at %0d ns", phy_reset_n, arg0));
        end
        "finish": begin
          fields = $sscanf(line, "%s %d", command, arg0);
          wait_until("all", 0, 0, timeout_ns);
          wait_quiet(real'(arg0), timeout_ns);
          done = 1'b1;
        end
        default: error($sformatf("script line %0d not understood: %s", line_number, line));
      endcase
    end

    if (!done) error("script ended without finish");
    $fclose(log_fd);
    close_logs();
    $finish;
  end

endmodule
