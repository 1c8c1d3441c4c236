// ============================================================================
// mdp_top.sv : market-data publisher top level
// ============================================================================

module mdp_top #(
  parameter bit PASS_THROUGH = 1'b0
) (
  // oscillator, to the upper-left and upper-right PLLs
  input  logic        osc_125m_left,
  input  logic        osc_125m_right,
  input  logic        board_reset_n,

  // link 0, left bank 7
  input  logic        link0_clk_p,
  input  logic [3:0]  link0_data_p,
  output logic        link0_back_p,

  // link 1, left bank 6
  input  logic        link1_clk_p,
  input  logic [3:0]  link1_data_p,
  output logic        link1_back_p,

  // link 2, right bank 3
  input  logic        link2_clk_p,
  input  logic [3:0]  link2_data_p,
  output logic        link2_back_p,

  // feed A ports, top bank 0 (index 3 is the snapshot port)
  output logic [3:0]  feed_a_txc,
  output logic [3:0]  feed_a_tx_ctl,
  output logic [15:0] feed_a_txd,

  // feed B ports, bottom bank 4
  output logic [3:0]  feed_b_txc,
  output logic [3:0]  feed_b_tx_ctl,
  output logic [15:0] feed_b_txd,

  // management RGMII, top bank 1
  input  logic        mgmt_rxc,
  input  logic        mgmt_rx_ctl,
  input  logic [3:0]  mgmt_rxd,
  output logic        mgmt_txc,
  output logic        mgmt_tx_ctl,
  output logic [3:0]  mgmt_txd,
  output logic        mgmt_mdc,
  inout  wire         mgmt_mdio,
  output logic [2:0]  phy_reset_n
);

  import mdp_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       core_clk;
  logic       tx_clk;
  logic       mgmt_rx_clk;
  logic       link0_word_clk;
  logic       link1_word_clk;
  logic       link2_word_clk;
  logic       core_base_rst;
  logic [2:0] link_reset_req;
  // The synchronizers' own last stages drive little logic here, their copies
  // do. Only the snapshot walk reads the channel resets.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       core_rst;
  logic [2:0] chan_rst;
  logic       tx_rst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] core_rst_copies;
  logic [8:0]  chan_rst_copies;
  logic [12:0] tx_rst_copies;
  logic       mgmt_rx_rst;
  logic [2:0] link_clock_ok;
  logic       mgmt_clock_ok;
  logic [1:0] pll_locked;

  logic       host_core_reset;
  logic [2:0] host_chan_reset;
  logic [2:0] host_link_reset;
  logic       host_tx_reset;

  // the management receive clock leaves its PCLK pin on a primary network
  DCCA mgmt_rx_buffer (.CLKI(mgmt_rxc), .CE(1'b1), .CLKO(mgmt_rx_clk));

  clock_reset clocks (
    .osc_125m_left   (osc_125m_left),
    .osc_125m_right  (osc_125m_right),
    .board_reset_n   (board_reset_n),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .mgmt_rx_clk     (mgmt_rx_clk),
    .word_clk        ({link2_word_clk, link1_word_clk, link0_word_clk}),
    .host_core_reset (host_core_reset),
    .host_chan_reset (host_chan_reset),
    .host_link_reset (host_link_reset),
    .host_tx_reset   (host_tx_reset),
    .core_base_rst   (core_base_rst),
    .core_rst        (core_rst),
    .core_rst_copies (core_rst_copies),
    .chan_rst        (chan_rst),
    .chan_rst_copies (chan_rst_copies),
    .link_reset_req  (link_reset_req),
    .tx_rst          (tx_rst),
    .tx_rst_copies   (tx_rst_copies),
    .mgmt_rx_rst     (mgmt_rx_rst),
    .link_clock_ok   (link_clock_ok),
    .mgmt_clock_ok   (mgmt_clock_ok),
    .pll_locked      (pll_locked)
  );

  // Reset copies, each placed beside the unit that it resets. The channel
  // reset is asserted whenever the core reset is, and is released no
  // earlier, so a unit that takes both sees the channel copy's timing.
  localparam int CORE_COPY_LINK     = 0;   // + link number
  localparam int CORE_COPY_BOOK     = 3;   // + channel
  localparam int CORE_COPY_PAIR     = 6;   // + pair
  localparam int CORE_COPY_SNAPSHOT = 10;
  localparam int CORE_COPY_MGMT     = 11;
  localparam int CHAN_COPY_LINK     = 0;   // + 3 x channel
  localparam int CHAN_COPY_BOOK     = 1;
  localparam int CHAN_COPY_PAIR     = 2;

  // ==========================================================================
  // Link receivers
  // ==========================================================================
  logic         rec_valid [3];
  logic         rec_ready [3];
  record_t      rec       [3];
  link_status_t link_status [3];

  link_rx #(.CHANNEL(0)) link0 (
    .pin_clk(link0_clk_p), .pin_data(link0_data_p), .pin_back(link0_back_p),
    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_LINK + 0]),
    .chan_rst(chan_rst_copies[3*0 + CHAN_COPY_LINK]),
    .link_reset_req(link_reset_req[0]), .link_clock_ok(link_clock_ok[0]),
    .word_clk(link0_word_clk),
    .rec_valid(rec_valid[0]), .rec_ready(rec_ready[0]), .rec(rec[0]),
    .status(link_status[0]));

  link_rx #(.CHANNEL(1), .BRIDGE(1'b1)) link1 (
    .pin_clk(link1_clk_p), .pin_data(link1_data_p), .pin_back(link1_back_p),
    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_LINK + 1]),
    .chan_rst(chan_rst_copies[3*1 + CHAN_COPY_LINK]),
    .link_reset_req(link_reset_req[1]), .link_clock_ok(link_clock_ok[1]),
    .word_clk(link1_word_clk),
    .rec_valid(rec_valid[1]), .rec_ready(rec_ready[1]), .rec(rec[1]),
    .status(link_status[1]));

  link_rx #(.CHANNEL(2)) link2 (
    .pin_clk(link2_clk_p), .pin_data(link2_data_p), .pin_back(link2_back_p),
    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_LINK + 2]),
    .chan_rst(chan_rst_copies[3*2 + CHAN_COPY_LINK]),
    .link_reset_req(link_reset_req[2]), .link_clock_ok(link_clock_ok[2]),
    .word_clk(link2_word_clk),
    .rec_valid(rec_valid[2]), .rec_ready(rec_ready[2]), .rec(rec[2]),
    .status(link_status[2]));

  // ==========================================================================
  // Entry streams into the feed pairs
  // ==========================================================================
  logic        ent_valid [4];
  logic        ent_ready [4];
  logic [63:0] ent_data  [4];
  logic [3:0]  ent_bytes [4];
  logic        ent_last  [4];
  logic        ent_close [4];
  logic [6:0]  ent_tid   [4];

  // validator side, partly unused in the pass-through image
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rej_valid [3];
  reject_t     rej       [3];
  logic [31:0] cnt_accepted [3];
  logic [31:0] cnt_rejected [3];
  logic [31:0] cnt_dropped  [3];
  logic [31:0] cnt_trades   [3];

  logic        hw_stage_we [3];
  logic [4:0]  hw_stage_index;
  level_t      hw_stage_level;
  logic        hw_req_valid [3];
  logic        hw_req_ready [3];
  logic [7:0]  hw_instrument;
  logic [31:0] hw_seq;
  logic        hw_done [3];
  logic        hw_accepted [3];
  logic [31:0] hw_highest_dropped [3];
  logic        hw_dropped_valid [3];
  logic        sod_req  [3];
  logic        sod_busy [3];
  logic        snapshot_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // snapshot pair discard, see the walk hold below; unused in the
  // pass-through image
  /* verilator lint_off UNUSEDSIGNAL */
  logic        snapshot_discard;
  logic        snapshot_mark_owed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        snapshot_hold;

  if (PASS_THROUGH) begin : core_pass

    for (genvar n = 0; n < 3; n++) begin : channel
      pass_through pass (
        .clk(core_clk), .rst(chan_rst_copies[3*n + CHAN_COPY_BOOK]),
        .rec_valid(rec_valid[n]), .rec_ready(rec_ready[n]), .rec(rec[n]),
        .ent_valid(ent_valid[n]), .ent_ready(ent_ready[n]), .ent_data(ent_data[n]),
        .ent_bytes(ent_bytes[n]), .ent_last(ent_last[n]), .ent_close(ent_close[n]),
        .ent_tid(ent_tid[n]));

      assign rej_valid[n]          = 1'b0;
      assign rej[n]                = '0;
      assign cnt_accepted[n]       = '0;
      assign cnt_rejected[n]       = '0;
      assign cnt_dropped[n]        = '0;
      assign cnt_trades[n]         = '0;
      assign hw_req_ready[n]       = 1'b0;
      assign hw_done[n]            = 1'b0;
      assign hw_accepted[n]        = 1'b0;
      assign hw_highest_dropped[n] = '0;
      assign hw_dropped_valid[n]   = 1'b0;
      assign sod_busy[n]           = 1'b0;
    end

    assign ent_valid[3] = 1'b0;
    assign ent_data[3]  = '0;
    assign ent_bytes[3] = '0;
    assign ent_last[3]  = 1'b0;
    assign ent_close[3] = 1'b0;
    assign ent_tid[3]   = '0;

    assign snapshot_hold = 1'b0;

  end else begin : core_full

    logic        ev_valid [3];
    logic        ev_ready [3];
    event_t      ev       [3];
    logic        snap_req_valid [3];
    logic        snap_req_taken [3];
    logic [7:0]  snap_instrument;
    logic        snap_done [3];
    logic [31:0] snap_iseq [3];
    logic [63:0] snap_cseq [3];
    logic [3:0]  snap_status [3];
    logic [4:0]  snap_read_index;
    level_t      snap_level [3];

    for (genvar n = 0; n < 3; n++) begin : channel
      logic    book_core_rst;
      logic    book_chan_rst;
      logic    stage_rst;
      logic    stage_ready;
      logic    stage_open;
      logic    stage_take;
      logic    stage_next;
      logic    sod_busy_last;
      logic    book_valid;
      logic    book_ready;
      record_t book_rec;
      logic        book_snap_valid;
      logic        book_snap_ready;
      logic [7:0]  book_snap_instrument;
      logic        book_hw_valid;
      logic        book_hw_ready;
      logic [7:0]  book_hw_instrument;
      logic [31:0] book_hw_seq;

      // The link core sits at its bank and the validator at its block RAM
      // row, so the record handshake is cut by a one-record stage whose ready
      // and valid are flip-flops. The stage opens at the validator's first
      // ready after a reset and takes nothing while a start of day is pending
      // or running, so records after the start wait in the link FIFO.
      assign book_core_rst = core_rst_copies[CORE_COPY_BOOK + n];
      assign book_chan_rst = chan_rst_copies[3*n + CHAN_COPY_BOOK];
      assign stage_rst    = book_core_rst | book_chan_rst;
      assign rec_ready[n] = stage_ready;
      assign stage_take   = rec_valid[n] && stage_ready;
      assign stage_next   = stage_take || (book_valid && !book_ready);

      always_ff @(posedge core_clk or posedge stage_rst)
        if (stage_rst) begin
          book_valid    <= 1'b0;
          stage_ready   <= 1'b0;
          stage_open    <= 1'b0;
          sod_busy_last <= 1'b0;
        end else begin
          book_valid    <= stage_next;
          stage_ready   <= (stage_open || book_ready) && !sod_busy[n] && !stage_next;
          stage_open    <= stage_open || book_ready;
          sod_busy_last <= sod_busy[n];
        end

      always_ff @(posedge core_clk)
        if (stage_take)
          book_rec <= rec[n];

`ifndef SYNTHESIS
      always_ff @(posedge core_clk or posedge stage_rst)
        if (!stage_rst) begin
          assert (!(stage_take && book_valid))
            else $error("mdp_top: channel %0d record taken into a full stage", n);
          assert (!(stage_take && sod_busy_last))
            else $error("mdp_top: channel %0d record taken during a start of day", n);
        end
`endif

      // The snapshot walk and the register bank are far from the
      // validators, so each request is registered beside its validator and
      // answered by a registered take pulse.
      request_stage #(.WIDTH(8)) snap_stage (
        .clk(core_clk), .rst(stage_rst),
        .request_valid(snap_req_valid[n]), .request_data(snap_instrument),
        .request_taken(snap_req_taken[n]),
        .stage_valid(book_snap_valid), .stage_data(book_snap_instrument),
        .stage_ready(book_snap_ready));

      request_stage #(.WIDTH(40)) host_stage (
        .clk(core_clk), .rst(stage_rst),
        .request_valid(hw_req_valid[n]), .request_data({hw_instrument, hw_seq}),
        .request_taken(hw_req_ready[n]),
        .stage_valid(book_hw_valid), .stage_data({book_hw_instrument, book_hw_seq}),
        .stage_ready(book_hw_ready));

      validator #(.CHANNEL(n)) book (
        .clk(core_clk), .core_rst(book_core_rst), .chan_rst(book_chan_rst),
        .rec_valid(book_valid), .rec_ready(book_ready), .rec(book_rec),
        .ev_valid(ev_valid[n]), .ev_ready(ev_ready[n]), .ev(ev[n]),
        .rej_valid(rej_valid[n]), .rej(rej[n]),
        .snap_req_valid(book_snap_valid), .snap_req_ready(book_snap_ready),
        .snap_instrument(book_snap_instrument), .snap_done(snap_done[n]),
        .snap_iseq(snap_iseq[n]), .snap_cseq(snap_cseq[n]), .snap_status(snap_status[n]),
        .snap_read_index(snap_read_index), .snap_level(snap_level[n]),
        .hw_stage_we(hw_stage_we[n]), .hw_stage_index(hw_stage_index),
        .hw_stage_level(hw_stage_level),
        .hw_req_valid(book_hw_valid), .hw_req_ready(book_hw_ready),
        .hw_instrument(book_hw_instrument), .hw_seq(book_hw_seq),
        .hw_done(hw_done[n]), .hw_accepted(hw_accepted[n]),
        .hw_highest_dropped(hw_highest_dropped[n]), .hw_dropped_valid(hw_dropped_valid[n]),
        .sod_req(sod_req[n]), .sod_busy(sod_busy[n]),
        .cnt_accepted(cnt_accepted[n]), .cnt_rejected(cnt_rejected[n]),
        .cnt_dropped(cnt_dropped[n]), .cnt_trades(cnt_trades[n]));

      feed_encoder encoder (
        .clk(core_clk), .rst(book_chan_rst),
        .ev_valid(ev_valid[n]), .ev_ready(ev_ready[n]), .ev(ev[n]),
        .ent_valid(ent_valid[n]), .ent_ready(ent_ready[n]), .ent_data(ent_data[n]),
        .ent_bytes(ent_bytes[n]), .ent_last(ent_last[n]), .ent_close(ent_close[n]),
        .ent_tid(ent_tid[n]));
    end

    // ------------------------------------------------------------------------
    // Walk hold on a snapshot pair discard
    // ------------------------------------------------------------------------
    // While the pair asks for a discard, and then until the walk is idle, the
    // walk starts nothing new and every beat that it sends is taken and
    // dropped here, so the entry holding a capture is discarded to its last
    // beat. A request already in a validator's stage is answered as usual,
    // so no answer is left over for the next request. The pair's skid takes
    // nothing while the hold is set.
    logic snapshot_rst;
    logic snapshot_ready;
    logic walk_idle;

    assign snapshot_rst = core_rst_copies[CORE_COPY_SNAPSHOT];

    always_ff @(posedge core_clk or posedge snapshot_rst)
      if (snapshot_rst) snapshot_hold <= 1'b0;
      else          snapshot_hold <= snapshot_discard || (snapshot_hold && !walk_idle);

    snapshot_publisher snapshot (
      .clk(core_clk), .rst(snapshot_rst), .enable(snapshot_enable && !snapshot_hold),
      .chan_rst(chan_rst),
      .snap_req_valid(snap_req_valid), .snap_req_taken(snap_req_taken),
      .snap_instrument(snap_instrument), .snap_done(snap_done),
      .snap_iseq(snap_iseq), .snap_cseq(snap_cseq), .snap_status(snap_status),
      .snap_read_index(snap_read_index), .snap_level(snap_level),
      .ent_valid(ent_valid[3]), .ent_ready(snapshot_ready), .ent_data(ent_data[3]),
      .ent_bytes(ent_bytes[3]), .ent_last(ent_last[3]), .ent_close(ent_close[3]),
      .ent_tid(ent_tid[3]),
      .mark_again(snapshot_hold && snapshot_mark_owed), .walk_idle(walk_idle));

    assign snapshot_ready = ent_ready[3] || snapshot_hold;

  end

  // ==========================================================================
  // Feed pairs
  // ==========================================================================
  port_cfg_t   cfg_a [4];
  port_cfg_t   cfg_b [4];
  logic [31:0] cnt_datagrams [4];
  logic [31:0] cnt_frames_a  [4];
  logic [31:0] cnt_frames_b  [4];

  for (genvar p = 0; p < 4; p++) begin : pair
    logic [1:0] txc;
    logic [1:0] tx_ctl;
    logic [7:0] txd;
    logic       pair_core_rst;
    logic       pair_rst;
    // read from the snapshot pair only
    /* verilator lint_off UNUSEDSIGNAL */
    logic       discard_request;
    logic       mark_owed;
    /* verilator lint_on UNUSEDSIGNAL */

    logic       entry_hold;

    // the snapshot pair follows the core reset only
    assign pair_core_rst = core_rst_copies[CORE_COPY_PAIR + p];
    assign pair_rst      = (p < 3) ? chan_rst_copies[3*(p % 3) + CHAN_COPY_PAIR] : pair_core_rst;
    assign entry_hold = (p == 3) ? snapshot_hold : 1'b0;

    // The pass-through image sends no restart datagram, so it takes no
    // copies, and its snapshot pair carries nothing to discard.
    feed_pair #(
      .PAIR            (p),
      .RESTART_COPIES  (PASS_THROUGH ? 0 : tx_pkg::RESTART_COPIES),
      .DISCARD         (!PASS_THROUGH && p == 3),
      .CHAN_HOLDS_CORE (1'b1)
    ) feed (
      .core_clk(core_clk), .core_rst(pair_core_rst), .chan_rst(pair_rst), .power_rst(core_base_rst),
      .discard_request(discard_request), .entry_hold(entry_hold),
      .mark_owed(mark_owed),
      .ent_valid(ent_valid[p]), .ent_ready(ent_ready[p]), .ent_data(ent_data[p]),
      .ent_bytes(ent_bytes[p]), .ent_last(ent_last[p]), .ent_close(ent_close[p]),
      .ent_tid(ent_tid[p]),
      .cfg_a(cfg_a[p]), .cfg_b(cfg_b[p]),
      .tx_clk(tx_clk), .tx_rst(tx_rst_copies[3*p +: 3]),
      .txc(txc), .tx_ctl(tx_ctl), .txd(txd),
      .cnt_datagrams(cnt_datagrams[p]), .cnt_frames_a(cnt_frames_a[p]),
      .cnt_frames_b(cnt_frames_b[p]));

    if (p == 3) begin : snapshot_link
      assign snapshot_discard     = discard_request;
      assign snapshot_mark_owed   = mark_owed;
    end

    assign feed_a_txc[p]         = txc[0];
    assign feed_a_tx_ctl[p]      = tx_ctl[0];
    assign feed_a_txd[4*p +: 4]  = txd[3:0];
    assign feed_b_txc[p]         = txc[1];
    assign feed_b_tx_ctl[p]      = tx_ctl[1];
    assign feed_b_txd[4*p +: 4]  = txd[7:4];
  end

  // ==========================================================================
  // Management port
  // ==========================================================================
  logic mdio_out;
  logic mdio_oe;

  mgmt_port mgmt (
    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_MGMT]),
    .tx_clk(tx_clk), .tx_rst(tx_rst_copies[12]),
    .mgmt_rx_clk(mgmt_rx_clk), .mgmt_rx_rst(mgmt_rx_rst),
    .rx_ctl(mgmt_rx_ctl), .rxd(mgmt_rxd),
    .txc(mgmt_txc), .tx_ctl(mgmt_tx_ctl), .txd(mgmt_txd),
    .mdc(mgmt_mdc), .mdio_in(mgmt_mdio), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
    .phy_reset_n(phy_reset_n),
    .host_core_reset(host_core_reset), .host_chan_reset(host_chan_reset),
    .host_link_reset(host_link_reset), .host_tx_reset(host_tx_reset),
    .sod_req(sod_req), .sod_busy(sod_busy),
    .snapshot_enable(snapshot_enable),
    .link_status(link_status), .link_clock_ok(link_clock_ok),
    .mgmt_clock_ok(mgmt_clock_ok), .pll_locked(pll_locked),
    .cnt_accepted(cnt_accepted), .cnt_rejected(cnt_rejected), .cnt_dropped(cnt_dropped),
    .cnt_trades(cnt_trades),
    .cnt_datagrams(cnt_datagrams), .cnt_frames_a(cnt_frames_a), .cnt_frames_b(cnt_frames_b),
    .rej_valid(rej_valid), .rej(rej),
    .hw_stage_we(hw_stage_we), .hw_stage_index(hw_stage_index), .hw_stage_level(hw_stage_level),
    .hw_req_valid(hw_req_valid), .hw_req_ready(hw_req_ready),
    .hw_instrument(hw_instrument), .hw_seq(hw_seq),
    .hw_done(hw_done), .hw_accepted(hw_accepted),
    .hw_highest_dropped(hw_highest_dropped), .hw_dropped_valid(hw_dropped_valid),
    .cfg_a(cfg_a), .cfg_b(cfg_b));

  assign mgmt_mdio = mdio_oe ? mdio_out : 1'bz;

endmodule
