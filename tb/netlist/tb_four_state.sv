// ============================================================================
// tb_four_state.sv : unknown-value check of the control outputs
// ============================================================================

`timescale 1ps / 1ps

module tb_four_state #(
  parameter bit PASS_THROUGH = 1'b1
);

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        osc_125m = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [2:0]  link_clk = 3'b000;
  logic [3:0]  link_data [3];
  wire  [2:0]  link_back;
  wire  [3:0]  feed_a_txc;
  wire  [3:0]  feed_a_tx_ctl;
  wire  [15:0] feed_a_txd;
  wire  [3:0]  feed_b_txc;
  wire  [3:0]  feed_b_tx_ctl;
  wire  [15:0] feed_b_txd;
  logic        mgmt_rxc = 1'b0;
  wire         mgmt_txc;
  wire         mgmt_tx_ctl;
  wire  [3:0]  mgmt_txd;
  wire         mgmt_mdc;
  wire         mgmt_mdio;
  wire  [2:0]  phy_reset_n;

  // weak pull-up of the MDIO line on the board
  assign (weak0, weak1) mgmt_mdio = 1'b1;

  mdp_top #(.PASS_THROUGH(PASS_THROUGH)) dut (
    .osc_125m_left(osc_125m), .osc_125m_right(osc_125m), .board_reset_n(board_reset_n),
    .link0_clk_p(link_clk[0]), .link0_data_p(link_data[0]), .link0_back_p(link_back[0]),
    .link1_clk_p(link_clk[1]), .link1_data_p(link_data[1]), .link1_back_p(link_back[1]),
    .link2_clk_p(link_clk[2]), .link2_data_p(link_data[2]), .link2_back_p(link_back[2]),
    .feed_a_txc(feed_a_txc), .feed_a_tx_ctl(feed_a_tx_ctl), .feed_a_txd(feed_a_txd),
    .feed_b_txc(feed_b_txc), .feed_b_tx_ctl(feed_b_tx_ctl), .feed_b_txd(feed_b_txd),
    .mgmt_rxc(mgmt_rxc), .mgmt_rx_ctl(1'b0), .mgmt_rxd(4'h0),
    .mgmt_txc(mgmt_txc), .mgmt_tx_ctl(mgmt_tx_ctl), .mgmt_txd(mgmt_txd),
    .mgmt_mdc(mgmt_mdc), .mgmt_mdio(mgmt_mdio), .phy_reset_n(phy_reset_n));

  // ==========================================================================
  // Clocks and board reset
  // ==========================================================================
  // The three forwarded clocks and the management receive clock run from time
  // zero, with the lanes idle low, so every domain leaves reset.
  always #4000 osc_125m = ~osc_125m;
  always #1667 link_clk[0] = ~link_clk[0];
  always #1666 link_clk[1] = ~link_clk[1];
  always #1668 link_clk[2] = ~link_clk[2];
  always #3999 mgmt_rxc = ~mgmt_rxc;

  initial begin
    link_data[0] = 4'h0;
    link_data[1] = 4'h0;
    link_data[2] = 4'h0;
  end

  // ==========================================================================
  // Monitors, one a signal, armed when its domain's reset falls from 1 to 0
  // ==========================================================================
  int unknowns = 0;
  int armed    = 0;

  task automatic report(input string name, input logic [15:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("FOUR-STATE: %s = %b at %0t ps", name, value, $time);
  endtask

`define WATCH(NAME, SIGNAL, RESET) \
  initial begin : watch_``NAME \
    wait (RESET === 1'b1); \
    wait (RESET === 1'b0); \
    armed++; \
    if ($isunknown(SIGNAL)) report(`"NAME`", 16'(SIGNAL)); \
    forever begin \
      @(SIGNAL); \
      if ($isunknown(SIGNAL)) report(`"NAME`", 16'(SIGNAL)); \
    end \
  end

  // RGMII transmit pins, tx_clk domain
  `WATCH(feed_a_txc,    feed_a_txc,    dut.tx_rst)
  `WATCH(feed_a_tx_ctl, feed_a_tx_ctl, dut.tx_rst)
  `WATCH(feed_b_txc,    feed_b_txc,    dut.tx_rst)
  `WATCH(feed_b_tx_ctl, feed_b_tx_ctl, dut.tx_rst)
  `WATCH(mgmt_txc,      mgmt_txc,      dut.tx_rst)
  `WATCH(mgmt_tx_ctl,   mgmt_tx_ctl,   dut.tx_rst)

  // link back channels, word domains
  `WATCH(link0_back, link_back[0], dut.link0.word_rst)
  `WATCH(link1_back, link_back[1], dut.link1.word_rst)
  `WATCH(link2_back, link_back[2], dut.link2.word_rst)

  // management interface, core domain
  `WATCH(mgmt_mdc,    mgmt_mdc,    dut.core_rst)
  `WATCH(mdio_oe,     dut.mdio_oe, dut.core_rst)
  `WATCH(phy_reset_n, phy_reset_n, dut.core_rst)

  // record and entry handshakes, channel resets
  `WATCH(rec_valid_0, dut.rec_valid[0], dut.chan_rst[0])
  `WATCH(rec_valid_1, dut.rec_valid[1], dut.chan_rst[1])
  `WATCH(rec_valid_2, dut.rec_valid[2], dut.chan_rst[2])
  `WATCH(rec_ready_0, dut.rec_ready[0], dut.chan_rst[0])
  `WATCH(rec_ready_1, dut.rec_ready[1], dut.chan_rst[1])
  `WATCH(rec_ready_2, dut.rec_ready[2], dut.chan_rst[2])
  `WATCH(ent_valid_0, dut.ent_valid[0], dut.chan_rst[0])
  `WATCH(ent_valid_1, dut.ent_valid[1], dut.chan_rst[1])
  `WATCH(ent_valid_2, dut.ent_valid[2], dut.chan_rst[2])
  `WATCH(ent_valid_3, dut.ent_valid[3], dut.core_rst)
  `WATCH(ent_ready_0, dut.ent_ready[0], dut.chan_rst[0])
  `WATCH(ent_ready_1, dut.ent_ready[1], dut.chan_rst[1])
  `WATCH(ent_ready_2, dut.ent_ready[2], dut.chan_rst[2])
  `WATCH(ent_ready_3, dut.ent_ready[3], dut.core_rst)

  // descriptor counts of the feed buffers, core domain
  `WATCH(descriptor_index_0, dut.pair[0].feed.descriptor_index, dut.chan_rst[0])
  `WATCH(descriptor_index_1, dut.pair[1].feed.descriptor_index, dut.chan_rst[1])
  `WATCH(descriptor_index_2, dut.pair[2].feed.descriptor_index, dut.chan_rst[2])
  `WATCH(descriptor_index_3, dut.pair[3].feed.descriptor_index, dut.core_rst)

`ifdef FULL_IMAGE
  `WATCH(ev_valid_0, dut.core_full.ev_valid[0], dut.chan_rst[0])
  `WATCH(ev_valid_1, dut.core_full.ev_valid[1], dut.chan_rst[1])
  `WATCH(ev_valid_2, dut.core_full.ev_valid[2], dut.chan_rst[2])
`endif

  // MDIO pin whenever the port drives it
  initial begin : watch_mdio_pin
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    forever begin
      @(mgmt_mdio or dut.mdio_oe);
      if (dut.mdio_oe === 1'b1 && $isunknown(mgmt_mdio)) report("mgmt_mdio", 16'(mgmt_mdio));
    end
  end

  // ==========================================================================
  // Planted unknown, to show that the monitors fire
  // ==========================================================================
  initial
    if ($test$plusargs("plant_x")) begin
      @(negedge dut.tx_rst);
      #2000000;
      $display("FOUR-STATE: planting X on TX_CTL of port A1");
      force dut.pair[1].tx_ctl[0] = 1'bx;
      #100000;
      release dut.pair[1].tx_ctl[0];
    end

  // ==========================================================================
  // Run
  // ==========================================================================
  longint run_ns = 20000;
  int     expected = 0;

  initial begin
    void'($value$plusargs("run_ns=%d", run_ns));
    expected = PASS_THROUGH ? 30 : 33;
    #1000000;
    board_reset_n = 1'b1;
    #(run_ns * 1000);
    $display("FOUR-STATE: %0d of %0d monitors armed, %0d unknown values, %0d ns",
             armed, expected, unknowns, run_ns + 1000);
    if (armed != expected) $display("FOUR-STATE: FAIL, a domain never left reset");
    else if (unknowns != 0) $display("FOUR-STATE: FAIL");
    else                    $display("FOUR-STATE: PASS");
    $finish;
  end

endmodule
