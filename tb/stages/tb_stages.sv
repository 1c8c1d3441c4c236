// ============================================================================
// tb_stages.sv : reset synchronizer copies and a request stage
// ============================================================================

module tb_stages;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int COPIES = 13;
  localparam int PAIRS  = 4;
  localparam int LOADS  = 3 * PAIRS + 2;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        osc_125m;
  logic        board_reset_n;
  logic        mgmt_rxc;
  logic [3:0]  feed_a_txc;
  logic [3:0]  feed_a_tx_ctl;
  logic [15:0] feed_a_txd;
  logic [3:0]  feed_b_txc;
  logic [3:0]  feed_b_tx_ctl;
  logic [15:0] feed_b_txd;
  logic [2:0]  link_back;
  logic        mgmt_txc;
  logic        mgmt_tx_ctl;
  logic [3:0]  mgmt_txd;
  logic        mgmt_mdc;
  wire         mgmt_mdio;
  logic [2:0]  phy_reset_n;

  assign (weak0, weak1) mgmt_mdio = 1'b1;

  // The links stay without a clock, so their word domains stay in reset.
  mdp_top #(.PASS_THROUGH(1'b1)) dut (
    .osc_125m_left  (osc_125m),
    .osc_125m_right (osc_125m),
    .board_reset_n  (board_reset_n),
    .link0_clk_p    (1'b0),
    .link0_data_p   (4'h0),
    .link0_back_p   (link_back[0]),
    .link1_clk_p    (1'b0),
    .link1_data_p   (4'h0),
    .link1_back_p   (link_back[1]),
    .link2_clk_p    (1'b0),
    .link2_data_p   (4'h0),
    .link2_back_p   (link_back[2]),
    .feed_a_txc     (feed_a_txc),
    .feed_a_tx_ctl  (feed_a_tx_ctl),
    .feed_a_txd     (feed_a_txd),
    .feed_b_txc     (feed_b_txc),
    .feed_b_tx_ctl  (feed_b_tx_ctl),
    .feed_b_txd     (feed_b_txd),
    .mgmt_rxc       (mgmt_rxc),
    .mgmt_rx_ctl    (1'b0),
    .mgmt_rxd       (4'h0),
    .mgmt_txc       (mgmt_txc),
    .mgmt_tx_ctl    (mgmt_tx_ctl),
    .mgmt_txd       (mgmt_txd),
    .mgmt_mdc       (mgmt_mdc),
    .mgmt_mdio      (mgmt_mdio),
    .phy_reset_n    (phy_reset_n)
  );

  // ==========================================================================
  // Timing drawn from the seed
  // ==========================================================================
  // Seed 1 keeps the fixed timing that CI has always run. Every other seed
  // draws the clock phases, the management receive clock's offset, the
  // points where tx_clk and core_clk stop, the request and stop times of
  // each reset, the gaps between tests, the order of the channel resets,
  // and the requester's gaps, edges and holds.
  int      seed          = 1;
  bit      drawn         = 1'b0;
  realtime osc_phase     = 0;
  realtime rx_phase      = 1700;
  real     rx_ppm        = 80.0;
  realtime stage_phase   = 0;

  task automatic draw_clocks();
    void'($value$plusargs("verilator+seed+%d", seed));
    drawn = seed != 1;
    if (!drawn) return;
    osc_phase   = realtime'($urandom_range(7999));
    rx_phase    = realtime'($urandom_range(7999));
    rx_ppm      = real'(int'($urandom_range(2000))) / 10.0 - 100.0;
    stage_phase = realtime'($urandom_range(11111));
  endtask

  function automatic int draw(input int low, input int high, input int fixed);
    return drawn ? low + int'($urandom_range(high - low)) : fixed;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The management receive clock is accumulated in real time, because a
  // half period of 3,999.68 ps rounds to 4 ns at a 1 ps precision.
  realtime rx_next;
  logic    stage_clk = 1'b0;

  initial begin
    osc_125m = 1'b0;
    mgmt_rxc = 1'b0;
    draw_clocks();
    $display("timing: seed %0d, oscillator at %0.0f ps, management receive clock %0.1f ppm at %0.0f ps, stage clock at %0.0f ps",
             seed, osc_phase, rx_ppm, rx_phase, stage_phase);
    fork
      begin
        #(osc_phase);
        forever #4000 osc_125m = ~osc_125m;
      end
      begin
        rx_next = rx_phase;
        #(rx_next);
        forever begin
          rx_next += 4000.0 / (1.0 + rx_ppm * 1.0e-6);
          #(rx_next - $realtime);
          mgmt_rxc = ~mgmt_rxc;
        end
      end
      begin
        #(stage_phase);
        forever #5556 stage_clk = ~stage_clk;
      end
    join_none
  end

  // ==========================================================================
  // Reset nets under test
  // ==========================================================================
  // Loads 3p, 3p+1 and 3p+2 are the reader, MAC A and MAC B of pair p, and
  // loads 12 and 13 the management transmit reader and its MAC.
  logic [COPIES-1:0] copies;
  logic [LOADS-1:0]  loads;
  string             load_name [LOADS];

  assign copies = dut.tx_rst_copies;

  for (genvar p = 0; p < PAIRS; p++) begin : pair_load
    assign loads[3*p]     = dut.pair[p].feed.reader.rst;
    assign loads[3*p + 1] = dut.pair[p].feed.mac_a.rst;
    assign loads[3*p + 2] = dut.pair[p].feed.mac_b.rst;
  end

  assign loads[12] = dut.mgmt.transmit.reader_rst;
  assign loads[13] = dut.mgmt.transmit.mac.rst;

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      load_name[3*p]     = $sformatf("pair %0d reader", p);
      load_name[3*p + 1] = $sformatf("pair %0d MAC A", p);
      load_name[3*p + 2] = $sformatf("pair %0d MAC B", p);
    end
    load_name[12] = "management reader";
    load_name[13] = "management MAC";
  end

  // ==========================================================================
  // Stop watch
  // ==========================================================================
  // Any fall of a copy or a load while tx_clk is stopped is a failure, since
  // only a tx_clk edge may release the synchronizer.
  bit     stopped    = 1'b0;
  longint tx_edges   = 0;
  int     stop_falls = 0;

  always @(posedge dut.tx_clk) tx_edges++;

  for (genvar n = 0; n < COPIES; n++) begin : copy_watch
    always @(negedge copies[n])
      if (stopped) begin
        stop_falls++;
        $display("  copy %0d fell at %0.1f ns with tx_clk stopped", n, $realtime / 1000.0);
      end
  end

  for (genvar n = 0; n < LOADS; n++) begin : load_watch
    always @(negedge loads[n])
      if (stopped) begin
        stop_falls++;
        $display("  %s reset fell at %0.1f ns with tx_clk stopped", load_name[n], $realtime / 1000.0);
      end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int checks   = 0;
  int failures = 0;

  function automatic void check(input bit good, input string text);
    checks++;
    if (good) $display("  pass  %s", text);
    else begin
      failures++;
      $display("  FAIL  %s", text);
    end
  endfunction

  function automatic string list_low_copies();
    string text = "";
    for (int n = 0; n < COPIES; n++)
      if (!copies[n]) text = {text, $sformatf(" %0d", n)};
    return (text == "") ? " none" : text;
  endfunction

  function automatic string list_low_loads();
    string text = "";
    for (int n = 0; n < LOADS; n++)
      if (!loads[n]) text = {text, " (", load_name[n], ")"};
    return (text == "") ? " none" : text;
  endfunction

  function automatic string list_low();
    string text = "";
    for (int n = 0; n < COPIES; n++)
      if (!copies[n]) text = {text, $sformatf(" copy %0d", n)};
    for (int n = 0; n < LOADS; n++)
      if (!loads[n]) text = {text, " (", load_name[n], ")"};
    return (text == "") ? " none" : text;
  endfunction

  function automatic string list_high();
    string text = "";
    for (int n = 0; n < COPIES; n++)
      if (copies[n]) text = {text, $sformatf(" copy %0d", n)};
    for (int n = 0; n < LOADS; n++)
      if (loads[n]) text = {text, " (", load_name[n], ")"};
    return (text == "") ? " none" : text;
  endfunction

  // ==========================================================================
  // One transmit reset with tx_clk stopped
  // ==========================================================================
  localparam int CAUSE_HOST = 0;
  localparam int CAUSE_LOCK = 1;

  task automatic stopped_reset(input int cause);
    string  name;
    int     stop_point;
    int     stop_wait;
    int     stop_length;
    realtime stopped_at;
    longint edges_at_stop;
    int     copy_edge [COPIES];
    int     load_edge [LOADS];
    int     first;
    bit     same;

    name = (cause == CAUSE_HOST) ? "host request" : "transmit PLL unlocked";
    $display("%0.1f ns: transmit reset by %s", $realtime / 1000.0, name);

    // running and out of reset
    check(copies == '0 && loads == '0 && !dut.tx_rst,
          {"every copy and load released before the stop, high:", list_high()});

    // The PLL output is forced low inside a low phase, so no shortened high
    // phase reaches the design.
    stop_point  = draw(100, 3900, 100);
    stop_wait   = draw(200000, 211111, 200000);
    stop_length = draw(1500000, 3000000, 1500000);
    @(negedge dut.tx_clk);
    #(stop_point);
    force dut.clocks.tx_pll.CLKOP = 1'b0;
    stopped       = 1'b1;
    edges_at_stop = tx_edges;
    stop_falls    = 0;
    stopped_at    = $realtime;
    #(stop_wait);
    check(copies == '0 && loads == '0, {"every copy and load still released with tx_clk stopped, high:",
                                        list_high()});

    // Cause of the reset, one core cycle of the host request or the lock
    // low for 500 ns, both while tx_clk is stopped.
    if (cause == CAUSE_HOST) begin
      @(negedge dut.core_clk);
      force dut.host_tx_reset = 1'b1;
      @(negedge dut.core_clk);
      release dut.host_tx_reset;
    end else begin
      force dut.clocks.tx_pll.LOCK = 1'b0;
    end

    #200000;
    check(copies == '1 && dut.tx_rst, {"every copy asserted 200 ns after the request, low:", list_low_copies()});
    check(loads == '1, {"every reader and MAC in reset 200 ns after the request, not:", list_low_loads()});

    if (cause == CAUSE_LOCK) begin
      #300000;
      release dut.clocks.tx_pll.LOCK;
    end

    // The request has ended long before the clock returns.
    #(stop_length);
    check(copies == '1 && loads == '1, {"every copy and load still asserted until the restart, low:",
                                        list_low()});
    check(tx_edges == edges_at_stop, $sformatf("no tx_clk edge while stopped (%0d seen)",
                                               tx_edges - edges_at_stop));
    check(stop_falls == 0, $sformatf("no reset fell while tx_clk was stopped (%0d falls)", stop_falls));

    // restart, then note the edge on which each net falls
    $display("  tx_clk stopped %0d ps after a falling edge for %0.3f us, request %0.3f ns into the stop",
             stop_point, ($realtime - stopped_at) / 1.0e6, stop_wait / 1000.0);
    release dut.clocks.tx_pll.CLKOP;
    stopped = 1'b0;
    for (int n = 0; n < COPIES; n++) copy_edge[n] = 0;
    for (int n = 0; n < LOADS; n++)  load_edge[n] = 0;

    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge dut.tx_clk);
      #100;
      for (int n = 0; n < COPIES; n++)
        if (copy_edge[n] == 0 && !copies[n]) copy_edge[n] = edge_number;
      for (int n = 0; n < LOADS; n++)
        if (load_edge[n] == 0 && !loads[n]) load_edge[n] = edge_number;
    end

    first = copy_edge[0];
    same  = first != 0;
    for (int n = 0; n < COPIES; n++) begin
      if (copy_edge[n] != first) same = 1'b0;
      $display("  copy %2d released on tx_clk edge %0d after the restart", n, copy_edge[n]);
    end
    check(same, $sformatf("every copy released on one tx_clk edge (edge %0d)", first));

    for (int p = 0; p < PAIRS; p++) begin
      check(load_edge[3*p + 1] != 0 && load_edge[3*p + 1] == load_edge[3*p + 2],
            $sformatf("pair %0d MAC A and MAC B leave reset together (edges %0d and %0d)",
                      p, load_edge[3*p + 1], load_edge[3*p + 2]));
      check(load_edge[3*p] != 0 && load_edge[3*p] == load_edge[3*p + 1],
            $sformatf("pair %0d reader leaves reset with its MACs (edges %0d and %0d)",
                      p, load_edge[3*p], load_edge[3*p + 1]));
    end
    check(load_edge[12] != 0 && load_edge[12] == load_edge[13] && load_edge[12] == first,
          $sformatf("management reader and MAC leave reset with the copies (edges %0d and %0d)",
                    load_edge[12], load_edge[13]));

    #2000000;
    check(copies == '0 && loads == '0, {"every copy and load released 2 us after the restart, high:",
                                        list_high()});
  endtask

  // ==========================================================================
  // Core and channel reset nets under test
  // ==========================================================================
  // Every net belongs to a group, -1 for the nets that follow core_rst and n
  // for those that follow chan_rst[n]. Link n's core reset and the flush
  // reset of pair n take both copies, so they follow chan_rst[n].
  localparam int CHANNELS       = 3;
  localparam int CORE_COPIES    = 12;
  localparam int CHAN_COPIES    = 3 * CHANNELS;
  localparam int CORE_GROUP     = -1;
  localparam int ANY_GROUP      = -2;

  // net index
  localparam int STAGE_CORE     = 0;
  localparam int STAGE_CHAN     = 1;
  localparam int COPY_CORE      = STAGE_CHAN + CHANNELS;
  localparam int COPY_CHAN      = COPY_CORE + CORE_COPIES;
  localparam int LOAD_FIRST     = COPY_CHAN + CHAN_COPIES;

  // load index, from LOAD_FIRST
  localparam int LOAD_LINK      = 0;
  localparam int LOAD_EPOCH     = 3;
  localparam int LOAD_PASS      = 6;
  localparam int LOAD_PAIR      = 9;
  localparam int LOAD_PAIR_CHAN = 13;
  localparam int LOAD_FLUSH     = 17;
  localparam int LOAD_MGMT      = 21;
  localparam int CORE_LOADS     = 22;
  localparam int RESET_NETS     = LOAD_FIRST + CORE_LOADS;

  logic [RESET_NETS-1:0] reset_nets;
  string                 net_name  [RESET_NETS];
  int                    net_group [RESET_NETS];

  assign reset_nets[STAGE_CORE]               = dut.core_rst;
  assign reset_nets[STAGE_CHAN +: CHANNELS]   = dut.chan_rst;
  assign reset_nets[COPY_CORE +: CORE_COPIES] = dut.core_rst_copies;
  assign reset_nets[COPY_CHAN +: CHAN_COPIES] = dut.chan_rst_copies;

  // loads of the pass-through image
  assign reset_nets[LOAD_FIRST + LOAD_LINK + 0]  = dut.link0.core.rst;
  assign reset_nets[LOAD_FIRST + LOAD_LINK + 1]  = dut.link1.core.rst;
  assign reset_nets[LOAD_FIRST + LOAD_LINK + 2]  = dut.link2.core.rst;
  assign reset_nets[LOAD_FIRST + LOAD_EPOCH + 0] = dut.link0.core.epoch_rst;
  assign reset_nets[LOAD_FIRST + LOAD_EPOCH + 1] = dut.link1.core.epoch_rst;
  assign reset_nets[LOAD_FIRST + LOAD_EPOCH + 2] = dut.link2.core.epoch_rst;

  for (genvar n = 0; n < CHANNELS; n++) begin : pass_load
    assign reset_nets[LOAD_FIRST + LOAD_PASS + n] = dut.core_pass.channel[n].pass.rst;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair_core_load
    assign reset_nets[LOAD_FIRST + LOAD_PAIR + p]      = dut.pair[p].feed.core_rst;
    assign reset_nets[LOAD_FIRST + LOAD_PAIR_CHAN + p] = dut.pair[p].feed.chan_rst;
    assign reset_nets[LOAD_FIRST + LOAD_FLUSH + p]     = dut.pair[p].feed.flush_rst;
  end

  assign reset_nets[LOAD_FIRST + LOAD_MGMT] = dut.mgmt.core_rst;

  initial begin
    net_name[STAGE_CORE]  = "core_rst";
    net_group[STAGE_CORE] = CORE_GROUP;
    for (int n = 0; n < CHANNELS; n++) begin
      net_name[STAGE_CHAN + n]  = $sformatf("chan_rst[%0d]", n);
      net_group[STAGE_CHAN + n] = n;
    end
    for (int k = 0; k < CORE_COPIES; k++) begin
      net_name[COPY_CORE + k]  = $sformatf("core copy %0d", k);
      net_group[COPY_CORE + k] = CORE_GROUP;
    end
    for (int k = 0; k < CHAN_COPIES; k++) begin
      net_name[COPY_CHAN + k]  = $sformatf("chan copy %0d", k);
      net_group[COPY_CHAN + k] = k / 3;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      net_name[LOAD_FIRST + LOAD_LINK + n]   = $sformatf("link %0d core reset", n);
      net_group[LOAD_FIRST + LOAD_LINK + n]  = n;
      net_name[LOAD_FIRST + LOAD_EPOCH + n]  = $sformatf("link %0d epoch reset", n);
      net_group[LOAD_FIRST + LOAD_EPOCH + n] = CORE_GROUP;
      net_name[LOAD_FIRST + LOAD_PASS + n]   = $sformatf("pass-through %0d reset", n);
      net_group[LOAD_FIRST + LOAD_PASS + n]  = n;
    end
    for (int p = 0; p < PAIRS; p++) begin
      net_name[LOAD_FIRST + LOAD_PAIR + p]       = $sformatf("pair %0d core reset", p);
      net_group[LOAD_FIRST + LOAD_PAIR + p]      = CORE_GROUP;
      net_name[LOAD_FIRST + LOAD_PAIR_CHAN + p]  = $sformatf("pair %0d channel reset", p);
      net_group[LOAD_FIRST + LOAD_PAIR_CHAN + p] = (p < CHANNELS) ? p : CORE_GROUP;
      net_name[LOAD_FIRST + LOAD_FLUSH + p]      = $sformatf("pair %0d flush reset", p);
      net_group[LOAD_FIRST + LOAD_FLUSH + p]     = (p < CHANNELS) ? p : CORE_GROUP;
    end
    net_name[LOAD_FIRST + LOAD_MGMT]  = "management core reset";
    net_group[LOAD_FIRST + LOAD_MGMT] = CORE_GROUP;
  end

  function automatic int stage_of(input int n);
    return (net_group[n] == CORE_GROUP) ? STAGE_CORE : STAGE_CHAN + net_group[n];
  endfunction

  // ==========================================================================
  // Core stop watch and edge record
  // ==========================================================================
  // A rise is counted at any time, so a glitch between edges is seen too.
  bit     core_stopped    = 1'b0;
  longint core_edges      = 0;
  int     core_stop_falls = 0;
  int     net_rises [RESET_NETS];
  int     tx_copy_rises   = 0;

  always @(posedge dut.core_clk) core_edges++;

  for (genvar n = 0; n < RESET_NETS; n++) begin : net_watch
    initial net_rises[n] = 0;
    always @(posedge reset_nets[n]) net_rises[n]++;
    always @(negedge reset_nets[n])
      if (core_stopped) begin
        core_stop_falls++;
        $display("  %s fell at %0.1f ns with core_clk stopped", net_name[n], $realtime / 1000.0);
      end
  end

  for (genvar n = 0; n < COPIES; n++) begin : tx_copy_watch
    always @(posedge copies[n]) tx_copy_rises++;
  end

  // First core_clk edge on which each net was seen high, and the first one
  // after it on which it was seen low, sampled 0.1 ns after each rising
  // edge. Edge 0 is the sample taken before the first edge, and -1 means
  // never.
  int high_edge [RESET_NETS];
  int low_edge  [RESET_NETS];
  int rises_at  [RESET_NETS];

  function automatic void mark_rises();
    for (int n = 0; n < RESET_NETS; n++) rises_at[n] = net_rises[n];
  endfunction

  task automatic record_core_edges(input int edges);
    for (int n = 0; n < RESET_NETS; n++) begin
      high_edge[n] = reset_nets[n] ? 0 : -1;
      low_edge[n]  = -1;
    end
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(posedge dut.core_clk);
      #100;
      for (int n = 0; n < RESET_NETS; n++) begin
        if (high_edge[n] < 0 && reset_nets[n]) high_edge[n] = edge_number;
        if (high_edge[n] >= 0 && low_edge[n] < 0 && !reset_nets[n]) low_edge[n] = edge_number;
      end
    end
  endtask

  // ==========================================================================
  // Core and channel results
  // ==========================================================================
  function automatic string listed(input string text);
    return (text == "") ? " none" : text;
  endfunction

  function automatic string nets_not(input bit value, input int first, input int last);
    string text = "";
    for (int n = first; n <= last; n++)
      if (reset_nets[n] != value) text = {text, " (", net_name[n], ")"};
    return text;
  endfunction

  // nets of a group whose edge differs from their stage's
  function automatic string off_edge(input bit release_edge, input int group, input int first,
                                     input int last);
    string text = "";
    int    stage;
    int    seen;
    int    wanted;
    for (int n = first; n <= last; n++) begin
      if (group != ANY_GROUP && net_group[n] != group) continue;
      stage  = stage_of(n);
      seen   = release_edge ? low_edge[n] : high_edge[n];
      wanted = release_edge ? low_edge[stage] : high_edge[stage];
      if (seen < 0)
        text = {text, $sformatf(" (%s never %s)", net_name[n], release_edge ? "released" : "asserted")};
      else if (seen != wanted)
        text = {text, $sformatf(" (%s %s on %0d)", net_name[n], release_edge ? "released" : "asserted", seen)};
    end
    return text;
  endfunction

  function automatic string risen(input int group, input bit in_group, input int first, input int last);
    string text = "";
    for (int n = first; n <= last; n++)
      if ((net_group[n] == group) == in_group && net_rises[n] != rises_at[n])
        text = {text, $sformatf(" (%s)", net_name[n])};
    return text;
  endfunction

  function automatic string not_once(input int group, input int first, input int last);
    string text = "";
    for (int n = first; n <= last; n++)
      if ((group == ANY_GROUP || net_group[n] == group) && net_rises[n] - rises_at[n] != 1)
        text = {text, $sformatf(" (%s %0d)", net_name[n], net_rises[n] - rises_at[n])};
    return text;
  endfunction

  function automatic void show_edges(input bit asserted, input int first, input int last);
    for (int n = first; n <= last; n++)
      if (asserted)
        $display("  %s asserted on core_clk edge %0d, released on edge %0d", net_name[n], high_edge[n],
                 low_edge[n]);
      else
        $display("  %s released on core_clk edge %0d after the restart", net_name[n], low_edge[n]);
  endfunction

  // ==========================================================================
  // Power reset with core_clk stopped
  // ==========================================================================
  task automatic power_reset_stopped();
    int      stop_point;
    int      stop_wait;
    int      reset_length;
    int      stop_length;
    realtime stopped_at;
    longint  edges_at_stop;
    bit      ordered;
    string   missed;

    $display("%0.1f ns: power reset with core_clk stopped", $realtime / 1000.0);
    check(reset_nets == '0, {"every core and channel net released before the stop, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});

    // The PLL output is forced low inside a low phase, as for tx_clk.
    stop_point   = draw(100, 5400, 100);
    stop_wait    = draw(200000, 211111, 200000);
    reset_length = draw(500000, 1500000, 1000000);
    stop_length  = draw(1500000, 3000000, 1500000);
    @(negedge dut.core_clk);
    #(stop_point);
    force dut.clocks.core_pll.CLKOP = 1'b0;
    core_stopped    = 1'b1;
    edges_at_stop   = core_edges;
    core_stop_falls = 0;
    stopped_at      = $realtime;
    #(stop_wait);
    check(reset_nets == '0, {"every core and channel net still released with core_clk stopped, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});

    // board reset, which ends while the clock is still stopped
    mark_rises();
    board_reset_n = 1'b0;
    #200000;
    check(reset_nets[STAGE_CORE] && reset_nets[COPY_CORE +: CORE_COPIES] == '1,
          {"core_rst and every core copy asserted 200 ns into the board reset, low:",
           listed({nets_not(1'b1, STAGE_CORE, STAGE_CORE), nets_not(1'b1, COPY_CORE, COPY_CHAN - 1)})});
    check(reset_nets[STAGE_CHAN +: CHANNELS] == '1 && reset_nets[COPY_CHAN +: CHAN_COPIES] == '1,
          {"every chan_rst and channel copy asserted 200 ns into the board reset, low:",
           listed({nets_not(1'b1, STAGE_CHAN, COPY_CORE - 1), nets_not(1'b1, COPY_CHAN, LOAD_FIRST - 1)})});
    check(reset_nets[LOAD_FIRST +: CORE_LOADS] == '1,
          {"every link core, pass-through, feed pair and management reset input asserted, not:",
           listed(nets_not(1'b1, LOAD_FIRST, RESET_NETS - 1))});

    #(reset_length - 200000);
    board_reset_n = 1'b1;
    #(stop_length);
    check(reset_nets == '1, {"every core and channel net still asserted until the restart, low:",
                             listed(nets_not(1'b1, 0, RESET_NETS - 1))});
    check(core_edges == edges_at_stop, $sformatf("no core_clk edge while stopped (%0d seen)",
                                                 core_edges - edges_at_stop));
    check(core_stop_falls == 0, $sformatf("no core or channel net fell while core_clk was stopped (%0d falls)",
                                          core_stop_falls));

    // restart, then note the edge on which each net falls
    $display("  core_clk stopped %0d ps after a falling edge for %0.3f us, board reset %0.3f ns into the stop for %0.3f us",
             stop_point, ($realtime - stopped_at) / 1.0e6, stop_wait / 1000.0, reset_length / 1.0e6);
    release dut.clocks.core_pll.CLKOP;
    core_stopped = 1'b0;
    record_core_edges(16);
    show_edges(1'b0, 0, RESET_NETS - 1);

    missed = off_edge(1'b1, CORE_GROUP, COPY_CORE, COPY_CHAN - 1);
    check(low_edge[STAGE_CORE] > 0 && missed == "",
          $sformatf("every core copy released on the edge of core_rst (edge %0d), not:%s", low_edge[STAGE_CORE],
                    listed(missed)));
    for (int n = 0; n < CHANNELS; n++) begin
      missed = off_edge(1'b1, n, COPY_CHAN, LOAD_FIRST - 1);
      check(low_edge[STAGE_CHAN + n] > 0 && missed == "",
            $sformatf("channel %0d copies released on the edge of chan_rst[%0d] (edge %0d), not:%s", n, n,
                      low_edge[STAGE_CHAN + n], listed(missed)));
    end

    ordered = low_edge[STAGE_CORE] > 0;
    for (int n = 0; n < CHANNELS; n++)
      if (low_edge[STAGE_CHAN + n] < low_edge[STAGE_CORE]) ordered = 1'b0;
    check(ordered, $sformatf("no chan_rst released before core_rst (edges %0d, %0d and %0d against %0d)",
                             low_edge[STAGE_CHAN], low_edge[STAGE_CHAN + 1], low_edge[STAGE_CHAN + 2],
                             low_edge[STAGE_CORE]));

    missed = off_edge(1'b1, ANY_GROUP, LOAD_FIRST, RESET_NETS - 1);
    check(missed == "", {"every load released on the edge of its copy, not:", listed(missed)});
    missed = not_once(ANY_GROUP, 0, RESET_NETS - 1);
    check(missed == "", {"every core and channel net asserted exactly once, not:", listed(missed)});

    #2000000;
    check(reset_nets == '0, {"every core and channel net released 2 us after the restart, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});
  endtask

  // ==========================================================================
  // Host core reset in normal running
  // ==========================================================================
  task automatic host_core_reset_running();
    string missed;

    $display("%0.1f ns: host core reset", $realtime / 1000.0);
    check(reset_nets == '0, {"every core and channel net released before the request, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});

    // one core cycle of the request, falling edge to falling edge
    mark_rises();
    tx_copy_rises = 0;
    @(negedge dut.core_clk);
    force dut.host_core_reset = 1'b1;
    fork
      begin
        @(negedge dut.core_clk);
        release dut.host_core_reset;
      end
    join_none
    record_core_edges(40);
    show_edges(1'b1, 0, RESET_NETS - 1);

    missed = {off_edge(1'b0, CORE_GROUP, COPY_CORE, COPY_CHAN - 1),
              off_edge(1'b1, CORE_GROUP, COPY_CORE, COPY_CHAN - 1)};
    check(high_edge[STAGE_CORE] > 0 && low_edge[STAGE_CORE] > 0 && missed == "",
          $sformatf("every core copy asserted and released with core_rst (edges %0d and %0d), not:%s",
                    high_edge[STAGE_CORE], low_edge[STAGE_CORE], listed(missed)));
    for (int n = 0; n < CHANNELS; n++) begin
      missed = {off_edge(1'b0, n, COPY_CHAN, LOAD_FIRST - 1), off_edge(1'b1, n, COPY_CHAN, LOAD_FIRST - 1)};
      check(high_edge[STAGE_CHAN + n] > 0 && low_edge[STAGE_CHAN + n] > 0 && missed == "",
            $sformatf("channel %0d copies asserted and released with chan_rst[%0d] (edges %0d and %0d), not:%s",
                      n, n, high_edge[STAGE_CHAN + n], low_edge[STAGE_CHAN + n], listed(missed)));
    end

    missed = {off_edge(1'b0, ANY_GROUP, LOAD_FIRST, RESET_NETS - 1),
              off_edge(1'b1, ANY_GROUP, LOAD_FIRST, RESET_NETS - 1)};
    check(missed == "", {"every load asserted and released with its copy, not:", listed(missed)});
    missed = not_once(ANY_GROUP, 0, RESET_NETS - 1);
    check(missed == "", {"every core and channel net asserted exactly once, not:", listed(missed)});
    check(low_edge[STAGE_CORE] - high_edge[STAGE_CORE] >= 16,
          $sformatf("core_rst held for at least 16 core cycles (%0d)", low_edge[STAGE_CORE] - high_edge[STAGE_CORE]));
    check(tx_copy_rises == 0, $sformatf("no transmit copy asserted by the host core reset (%0d rises)",
                                        tx_copy_rises));

    #2000000;
    check(reset_nets == '0, {"every core and channel net released 2 us after the request, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});
  endtask

  // ==========================================================================
  // Host channel reset in normal running
  // ==========================================================================
  task automatic host_channel_reset_running(input int channel);
    int    stage;
    string missed;

    stage = STAGE_CHAN + channel;
    $display("%0.1f ns: host channel reset of channel %0d", $realtime / 1000.0, channel);
    check(reset_nets == '0, {"every core and channel net released before the request, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});

    // one core cycle of the request, falling edge to falling edge
    mark_rises();
    @(negedge dut.core_clk);
    force dut.host_chan_reset = 3'b001 << channel;
    fork
      begin
        @(negedge dut.core_clk);
        release dut.host_chan_reset;
      end
    join_none
    record_core_edges(40);
    for (int n = 0; n < RESET_NETS; n++)
      if (net_group[n] == channel) show_edges(1'b1, n, n);

    missed = {off_edge(1'b0, channel, COPY_CHAN, LOAD_FIRST - 1), off_edge(1'b1, channel, COPY_CHAN, LOAD_FIRST - 1)};
    check(high_edge[stage] > 0 && low_edge[stage] > 0 && missed == "",
          $sformatf("channel %0d copies asserted and released with chan_rst[%0d] (edges %0d and %0d), not:%s",
                    channel, channel, high_edge[stage], low_edge[stage], listed(missed)));
    check(low_edge[stage] - high_edge[stage] >= 16,
          $sformatf("chan_rst[%0d] held for at least 16 core cycles (%0d)", channel, low_edge[stage] - high_edge[stage]));
    missed = {risen(channel, 1'b0, STAGE_CHAN, COPY_CORE - 1), risen(channel, 1'b0, COPY_CHAN, LOAD_FIRST - 1)};
    check(missed == "", {"other channels' chan_rst and copies stayed low, asserted:", listed(missed)});
    missed = risen(CORE_GROUP, 1'b1, STAGE_CORE, LOAD_FIRST - 1);
    check(missed == "", {"core_rst and every core copy stayed low, asserted:", listed(missed)});

    missed = {off_edge(1'b0, channel, LOAD_FIRST, RESET_NETS - 1), off_edge(1'b1, channel, LOAD_FIRST, RESET_NETS - 1)};
    check(missed == "", $sformatf("channel %0d loads asserted and released with chan_rst[%0d], not:%s", channel,
                                  channel, listed(missed)));
    missed = risen(channel, 1'b0, LOAD_FIRST, RESET_NETS - 1);
    check(missed == "", {"every other load stayed out of reset, asserted:", listed(missed)});
    missed = not_once(channel, 0, RESET_NETS - 1);
    check(missed == "", {"every net of the channel asserted exactly once, not:", listed(missed)});

    #2000000;
    check(reset_nets == '0, {"every core and channel net released 2 us after the request, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});
  endtask

  // ==========================================================================
  // Copy map
  // ==========================================================================
  // Loads that each copy drives in the pass-through image, one bit a load.
  // Core copies 3 to 5 (validators) and 10 (snapshot publisher) have no load
  // in this image.
  function automatic logic [CORE_LOADS-1:0] core_copy_loads(input int k);
    logic [CORE_LOADS-1:0] loads_of = '0;
    if (k < CHANNELS) begin
      loads_of[LOAD_LINK + k]  = 1'b1;
      loads_of[LOAD_EPOCH + k] = 1'b1;
    end else if (k >= 6 && k < 6 + PAIRS) begin
      // pairs 0 to 2 take their flush reset from the channel copy alone
      loads_of[LOAD_PAIR + k - 6] = 1'b1;
      if (k - 6 == PAIRS - 1) begin
        loads_of[LOAD_FLUSH + k - 6]     = 1'b1;
        loads_of[LOAD_PAIR_CHAN + k - 6] = 1'b1;
      end
    end else if (k == 11) begin
      loads_of[LOAD_MGMT] = 1'b1;
    end
    return loads_of;
  endfunction

  function automatic logic [CORE_LOADS-1:0] chan_copy_loads(input int k);
    logic [CORE_LOADS-1:0] loads_of = '0;
    int channel = k / 3;
    case (k % 3)
      0: loads_of[LOAD_LINK + channel] = 1'b1;
      1: loads_of[LOAD_PASS + channel] = 1'b1;
      default: begin
        loads_of[LOAD_PAIR_CHAN + channel] = 1'b1;
        loads_of[LOAD_FLUSH + channel]     = 1'b1;
      end
    endcase
    return loads_of;
  endfunction

  function automatic string load_list(input logic [CORE_LOADS-1:0] loads_of);
    string text = "";
    for (int n = 0; n < CORE_LOADS; n++)
      if (loads_of[n]) text = {text, " (", net_name[LOAD_FIRST + n], ")"};
    return listed(text);
  endfunction

  // Each copy is forced high alone for two core cycles in normal running,
  // and the loads that follow it are compared with its row of the table.
  task automatic copy_map();
    logic [CORE_LOADS-1:0] seen;
    logic [CORE_LOADS-1:0] wanted;
    string                 wrong;

    $display("%0.1f ns: copy map, each copy forced high alone", $realtime / 1000.0);
    check(reset_nets == '0, {"every core and channel net released before the map, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});

    wrong = "";
    for (int k = 0; k < CORE_COPIES; k++) begin
      @(negedge dut.core_clk);
      force dut.core_rst_copies = CORE_COPIES'(1) << k;
      #1000;
      seen   = reset_nets[LOAD_FIRST +: CORE_LOADS];
      wanted = core_copy_loads(k);
      $display("  core copy %0d drives%s", k, load_list(seen));
      if (seen != wanted) wrong = {wrong, $sformatf(" (core copy %0d)", k)};
      @(negedge dut.core_clk);
      @(negedge dut.core_clk);
      release dut.core_rst_copies;
    end
    check(wrong == "", {"every core copy drives exactly the loads of its row, not:", listed(wrong)});

    wrong = "";
    for (int k = 0; k < CHAN_COPIES; k++) begin
      @(negedge dut.core_clk);
      force dut.chan_rst_copies = CHAN_COPIES'(1) << k;
      #1000;
      seen   = reset_nets[LOAD_FIRST +: CORE_LOADS];
      wanted = chan_copy_loads(k);
      $display("  chan copy %0d drives%s", k, load_list(seen));
      if (seen != wanted) wrong = {wrong, $sformatf(" (chan copy %0d)", k)};
      @(negedge dut.core_clk);
      @(negedge dut.core_clk);
      release dut.chan_rst_copies;
    end
    check(wrong == "", {"every channel copy drives exactly the loads of its row, not:", listed(wrong)});

    #1000000;
    check(reset_nets == '0, {"every core and channel net released 1 us after the map, high:",
                             listed(nets_not(1'b0, 0, RESET_NETS - 1))});
  endtask

  // ==========================================================================
  // Request stage against a requester that holds its valid
  // ==========================================================================
  // One request_stage alone, with its own 90 MHz clock. The requester raises
  // its valid with new data, waits for the registered take pulse and then
  // holds the valid for a set number of cycles before it drops it. The
  // consumer is ready either in the first cycle of every eight-cycle slot,
  // as a validator is, or in every cycle.
  localparam int REQUESTS_PER_RUN = 6;

  int hold_seen [25];

  logic       stage_rst = 1'b1;
  logic       requester_valid = 1'b0;
  logic [7:0] requester_data = '0;
  logic       requester_taken;
  logic       stage_valid;
  logic [7:0] stage_data;
  logic       stage_ready = 1'b0;


  request_stage #(.WIDTH(8)) request_stage_under_test (
    .clk           (stage_clk),
    .rst           (stage_rst),
    .request_valid (requester_valid),
    .request_data  (requester_data),
    .request_taken (requester_taken),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .stage_ready   (stage_ready)
  );

  // consumer
  bit  every_cycle = 1'b0;
  int  slot_phase  = 0;
  int  slot_cycle  = 0;

  always @(negedge stage_clk) begin
    slot_cycle  = (slot_cycle + 1) % 8;
    stage_ready = every_cycle || slot_cycle == slot_phase;
  end

  // takes, pulses and offers
  int  takes [256];
  int  stage_errors  = 0;
  int  pulses_owed   = 0;
  bit  current_taken = 1'b0;
  int  take_count    = 0;
  bit  stage_test_done = 1'b0;

  function automatic void stage_error(input string text);
    stage_errors++;
    if (stage_errors <= 5) check(1'b0, text);
  endfunction

  always @(posedge stage_clk) begin
    if (requester_taken != (pulses_owed > 0))
      stage_error($sformatf("take pulse %0b with %0d takes owed", requester_taken, pulses_owed));
    pulses_owed = 0;
    if (stage_valid && stage_ready) begin
      take_count++;
      takes[stage_data]++;
      pulses_owed = 1;
      if (!requester_valid || stage_data != requester_data || current_taken)
        stage_error($sformatf("request %0d taken twice or without its requester", stage_data));
      current_taken = 1'b1;
    end
  end

  // Checked between edges, so a second offer is reported before the
  // consumer can take it.
  always @(negedge stage_clk)
    if (stage_valid && current_taken)
      stage_error($sformatf("request %0d offered again after its take", stage_data));

  task automatic stage_run(input bit all_cycles, input int hold, input int phase, inout int number);
    int waited;
    int held;
    every_cycle = all_cycles;
    slot_phase  = phase;
    for (int r = 0; r < REQUESTS_PER_RUN; r++) begin
      repeat (draw(1, 8, 1 + r % 3)) @(negedge stage_clk);
      #(draw(0, 5000, 0));
      requester_data  = 8'(number);
      requester_valid = 1'b1;
      current_taken   = 1'b0;
      waited          = 0;
      do begin
        @(posedge stage_clk);
        waited++;
      end while (!requester_taken && waited < 64);
      if (!requester_taken) stage_error($sformatf("request %0d not taken in 64 cycles", number));
      held = draw(0, 24, hold);
      hold_seen[held]++;
      repeat (held) @(posedge stage_clk);
      @(negedge stage_clk);
      #(draw(0, 5000, 0));
      requester_valid = 1'b0;
      number++;
    end
    // nothing offered once the requester has let go
    repeat (12) @(posedge stage_clk);
  endtask

  task automatic request_stage_test();
    int holds [9] = '{0, 1, 2, 3, 7, 8, 9, 12, 20};
    int number;
    int once;
    string histogram;
    number = 0;
    repeat (3) @(negedge stage_clk);
    stage_rst = 1'b0;
    repeat (2) @(negedge stage_clk);
    foreach (holds[h]) begin
      stage_run(1'b1, holds[h], 0, number);
      stage_run(1'b0, holds[h], draw(0, 7, h % 8), number);
    end
    once = 0;
    for (int n = 0; n < number; n++) if (takes[n] == 1) once++;
    histogram = "";
    foreach (hold_seen[h]) if (hold_seen[h] != 0) histogram = {histogram, $sformatf(" %0d:%0d", h, hold_seen[h])};
    $display("request stage: %0d requests, %0d takes, holds after the take pulse (cycles:requests)%s",
             number, take_count, histogram);
    check(stage_errors == 0, $sformatf("request stage offered and took each request once (%0d errors)",
                                       stage_errors));
    check(once == number && take_count == number,
          $sformatf("request stage: %0d of %0d requests taken exactly once, %0d takes", once, number,
                    take_count));
    stage_test_done = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int first_channel;

  initial begin
    board_reset_n = 1'b0;
    fork
      request_stage_test();
    join_none
    #300000;
    board_reset_n = 1'b1;

    // power-on release, then a transmit reset by each cause
    #(draw(10000000, 10100000, 10000000));
    stopped_reset(CAUSE_HOST);
    #(draw(3000000, 3100000, 3000000));
    stopped_reset(CAUSE_LOCK);

    // core and channel resets, the channels in an order drawn from the seed
    #(draw(3000000, 3100000, 3000000));
    power_reset_stopped();
    #(draw(3000000, 3100000, 3000000));
    host_core_reset_running();
    first_channel = draw(0, CHANNELS - 1, 0);
    for (int n = 0; n < CHANNELS; n++) begin
      #(draw(3000000, 3100000, 3000000));
      host_channel_reset_running((first_channel + n) % CHANNELS);
    end
    #(draw(3000000, 3100000, 3000000));
    copy_map();
    wait (stage_test_done);

    $display("tb_stages: %0d checks, %0d failed", checks, failures);
    if (failures != 0 || checks == 0) $fatal(1, "tb_stages: FAIL");
    $display("tb_stages: PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100000000;
    $fatal(1, "tb_stages: FAIL, time-out at 100 us");
  end

endmodule
