// ============================================================================
// tb_stages.sv : transmit reset copies and a request stage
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
  // point where tx_clk stops, the request and stop times of each transmit
  // reset, and the requester's gaps, edges and holds.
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
