// ============================================================================
// tb_tx_xcheck.sv : four-state check of transmit outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module tb_tx_xcheck;

  import mdp_pkg::*;

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;

  always #5556 core_clk = ~core_clk;
  always #4000 tx_clk   = ~tx_clk;

  logic        core_rst  = 1'b0;
  logic        tx_rst    = 1'b0;
  logic        ent_valid = 1'b0;
  logic        ent_ready;
  logic [63:0] ent_data  = '0;
  logic [3:0]  ent_bytes = 4'd4;
  logic        ent_last  = 1'b1;
  logic        ent_close = 1'b1;
  port_cfg_t   cfg;
  logic [1:0]  txc;
  logic [1:0]  tx_ctl;
  logic [7:0]  txd;
  logic [31:0] cnt_datagrams;
  logic [31:0] cnt_frames_a;
  logic [31:0] cnt_frames_b;
  logic        s_ready;
  logic        mgmt_txc;
  logic        mgmt_tx_ctl;
  logic [3:0]  mgmt_txd;

  // both ports share one register set here, only their states are checked
  feed_pair #(.PAIR(0)) dut (
    .core_clk (core_clk), .core_rst (core_rst), .chan_rst (1'b0), .power_rst (core_rst),
    .discard_request (), .entry_hold (1'b0), .mark_owed (),
    .ent_valid (ent_valid), .ent_ready (ent_ready), .ent_data (ent_data),
    .ent_bytes (ent_bytes), .ent_last (ent_last), .ent_close (ent_close), .ent_tid (7'd1),
    .cfg_a (cfg), .cfg_b (cfg),
    .tx_clk (tx_clk), .tx_rst ({3{tx_rst}}), .txc (txc), .tx_ctl (tx_ctl), .txd (txd),
    .cnt_datagrams (cnt_datagrams), .cnt_frames_a (cnt_frames_a), .cnt_frames_b (cnt_frames_b)
  );

  mac_frame_tx mgmt (
    .clk (tx_clk), .rst (tx_rst), .s_valid (1'b0), .s_ready (s_ready), .s_data (8'h00),
    .s_last (1'b0), .txc (mgmt_txc), .tx_ctl (mgmt_tx_ctl), .txd (mgmt_txd)
  );

  int  passed  = 0;
  int  failed  = 0;
  int  unknown = 0;
  bit  frame   = 1'b0;
  bit  watch   = 1'b0;

  // control outputs sampled on every tx_clk edge once the resets are released
  always @(negedge tx_clk)
    if (watch) begin
      if ($isunknown({ent_ready, txc, tx_ctl, txd, s_ready, mgmt_txc, mgmt_tx_ctl, mgmt_txd,
                      cnt_datagrams, cnt_frames_a, cnt_frames_b}))
        begin
          if (unknown == 0)
            $display("first unknown at %0t: ready %b txc %b ctl %b txd %b mgmt %b%b%b%b count %h %h %h",
                     $time, ent_ready, txc, tx_ctl, txd, s_ready, mgmt_txc, mgmt_tx_ctl, mgmt_txd,
                     cnt_datagrams, cnt_frames_a, cnt_frames_b);
          unknown++;
        end
      if (tx_ctl[0]) frame = 1'b1;
    end

  initial begin
    cfg          = '0;
    cfg.enable   = 1'b1;
    cfg.dst_mac  = 48'h01_00_5E_00_01_00;
    cfg.src_mac  = 48'h02_00_00_00_0A_00;
    cfg.src_ip   = 32'h0A_00_01_00;
    cfg.dst_ip   = 32'hEF_00_01_00;
    cfg.src_port = 16'd20000;
    cfg.dst_port = 16'd20000;
    cfg.ttl      = 8'd16;
    ent_data     = 64'hC1_02_03_04_00_00_00_00;

    // resets rise after time zero so that every asynchronous reset sees an edge
    // +no_reset leaves the resets low, to show the check failing
    #1;
    core_rst = !$test$plusargs("no_reset");
    tx_rst   = !$test$plusargs("no_reset");
    #100000;
    @(posedge tx_clk);
    #1 tx_rst = 1'b0;
    @(posedge core_clk);
    #1 core_rst = 1'b0;
    @(posedge tx_clk);
    watch = 1'b1;
    repeat (100) @(posedge core_clk);

    // one datagram of one four-byte entry, sent as the restart copies
    #1 ent_valid = 1'b1;
    @(posedge core_clk);
    while (!ent_ready) @(posedge core_clk);
    #1 ent_valid = 1'b0;
    repeat (300) @(posedge tx_clk);

    if (unknown == 0) passed++; else failed++;
    if (unknown != 0) $display("FAIL unknown control output on %0d samples", unknown);
    if (frame) passed++; else failed++;
    if (!frame) $display("FAIL no frame on port A");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
