// ============================================================================
// mgmt_port.sv : management port, registers, log and resync path
// ============================================================================

module mgmt_port (
  input  logic core_clk,
  input  logic core_rst,
  input  logic tx_clk,
  input  logic tx_rst,
  input  logic mgmt_rx_clk,
  input  logic mgmt_rx_rst,

  // RGMII
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,

  // PHY management
  output logic       mdc,
  input  logic       mdio_in,
  output logic       mdio_out,
  output logic       mdio_oe,
  output logic [2:0] phy_reset_n,

  // controls
  output logic       host_core_reset,
  output logic [2:0] host_chan_reset,
  output logic [2:0] host_link_reset,
  output logic       host_tx_reset,
  output logic       sod_req [3],
  input  logic       sod_busy [3],
  output logic       snapshot_enable,

  // status and counters
  input  mdp_pkg::link_status_t link_status [3],
  input  logic [2:0]  link_clock_ok,
  input  logic        mgmt_clock_ok,
  input  logic [1:0]  pll_locked,
  input  logic [31:0] cnt_accepted [3],
  input  logic [31:0] cnt_rejected [3],
  input  logic [31:0] cnt_dropped [3],
  input  logic [31:0] cnt_trades [3],
  input  logic [31:0] cnt_datagrams [4],
  input  logic [31:0] cnt_frames_a [4],
  input  logic [31:0] cnt_frames_b [4],

  // reject log
  input  logic            rej_valid [3],
  input  mdp_pkg::reject_t rej      [3],

  // resync
  output logic        hw_stage_we [3],
  output logic [4:0]  hw_stage_index,
  output mdp_pkg::level_t hw_stage_level,
  output logic        hw_req_valid [3],
  input  logic        hw_req_ready [3],
  output logic [7:0]  hw_instrument,
  output logic [31:0] hw_seq,
  input  logic        hw_done [3],
  input  logic        hw_accepted [3],
  input  logic [31:0] hw_highest_dropped [3],
  input  logic        hw_dropped_valid [3],

  // feed ports
  output mdp_pkg::port_cfg_t cfg_a [4],
  output mdp_pkg::port_cfg_t cfg_b [4]
);

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_data;

  rgmii_rx rgmii (
    .clk(mgmt_rx_clk), .rst(mgmt_rx_rst), .rx_ctl(rx_ctl), .rxd(rxd),
    .data_valid(rx_valid), .data_error(rx_error), .data(rx_data));

  logic        frame_ready;
  logic [8:0]  frame_length;
  logic [8:0]  read_index;
  logic [7:0]  read_data;
  logic        frame_release;
  logic [15:0] dropped_frames;

  logic rx_flush;

  reset_sync rx_flush_sync (.clk(mgmt_rx_clk), .async_reset(core_rst), .sync_reset(rx_flush));

  mgmt_rx receive (
    .rx_clk(mgmt_rx_clk), .rx_rst(mgmt_rx_rst), .rx_flush(rx_flush),
    .data_valid(rx_valid), .data_error(rx_error), .data(rx_data),
    .core_clk(core_clk), .core_rst(core_rst),
    .frame_ready(frame_ready), .frame_length(frame_length),
    .read_index(read_index), .read_data(read_data),
    .frame_release(frame_release), .dropped_frames(dropped_frames));

  // ==========================================================================
  // Request handling
  // ==========================================================================
  logic        reply_slot_free;
  logic        reply_write;
  logic [8:0]  reply_index;
  logic [7:0]  reply_data;
  logic        reply_commit;
  logic [8:0]  reply_length;
  logic [15:0] replies_sent;
  logic        bus_write;
  logic        bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [31:0] requests;
  logic [31:0] dropped_requests;
  logic [31:0] probe_address;
  logic        probe_mapped;
  logic        core_reset_request;

  mgmt_core engine (
    .clk(core_clk), .rst(core_rst),
    .frame_ready(frame_ready), .frame_length(frame_length),
    .read_index(read_index), .read_data(read_data),
    .frame_release(frame_release),
    .reply_slot_free(reply_slot_free), .reply_write(reply_write),
    .reply_index(reply_index), .reply_data(reply_data),
    .reply_commit(reply_commit), .reply_length(reply_length),
    .bus_write(bus_write), .bus_read(bus_read), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data),
    .probe_address(probe_address), .probe_mapped(probe_mapped),
    .own_mac(own_mac), .own_ip(own_ip),
    .requests(requests), .dropped_requests(dropped_requests));

  // ==========================================================================
  // Registers, log and MDIO
  // ==========================================================================
  logic [31:0]  log_total;
  logic [8:0]   log_entry;
  logic         log_read;
  logic [159:0] log_data;
  logic         mdio_start;
  logic         mdio_read;
  logic [4:0]   mdio_phy;
  logic [4:0]   mdio_register;
  logic [15:0]  mdio_write_data;
  logic         mdio_busy;
  logic [15:0]  mdio_read_data;

  mgmt_regs registers (
    .clk(core_clk), .rst(core_rst),
    .bus_write(bus_write), .bus_read(bus_read), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data),
    .probe_address(probe_address), .probe_mapped(probe_mapped),
    .host_core_reset(core_reset_request), .host_chan_reset(host_chan_reset),
    .host_link_reset(host_link_reset), .host_tx_reset(host_tx_reset),
    .sod_req(sod_req), .sod_busy(sod_busy), .snapshot_enable(snapshot_enable),
    .phy_reset_n(phy_reset_n), .own_mac(own_mac), .own_ip(own_ip),
    .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy),
    .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
    .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .link_status(link_status), .link_clock_ok(link_clock_ok),
    .mgmt_clock_ok(mgmt_clock_ok), .pll_locked(pll_locked),
    .cnt_accepted(cnt_accepted), .cnt_rejected(cnt_rejected), .cnt_dropped(cnt_dropped),
    .cnt_trades(cnt_trades),
    .cnt_datagrams(cnt_datagrams), .cnt_frames_a(cnt_frames_a), .cnt_frames_b(cnt_frames_b),
    .requests(requests), .dropped_requests(dropped_requests),
    .dropped_frames(dropped_frames), .replies_sent(replies_sent),
    .log_total(log_total), .log_entry(log_entry), .log_read(log_read), .log_data(log_data),
    .hw_stage_we(hw_stage_we), .hw_stage_index(hw_stage_index), .hw_stage_level(hw_stage_level),
    .hw_req_valid(hw_req_valid), .hw_req_ready(hw_req_ready),
    .hw_instrument(hw_instrument), .hw_seq(hw_seq),
    .hw_done(hw_done), .hw_accepted(hw_accepted),
    .hw_highest_dropped(hw_highest_dropped), .hw_dropped_valid(hw_dropped_valid),
    .cfg_a(cfg_a), .cfg_b(cfg_b));

  reject_log log (
    .clk(core_clk), .rst(core_rst), .rej_valid(rej_valid), .rej(rej),
    .total(log_total), .read_entry(log_entry), .read_enable(log_read),
    .read_data(log_data));

  mdio_master mdio (
    .clk(core_clk), .rst(core_rst),
    .start(mdio_start), .read(mdio_read), .phy_address(mdio_phy),
    .register_address(mdio_register), .write_data(mdio_write_data),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_in(mdio_in), .mdio_out(mdio_out), .mdio_oe(mdio_oe));

  // ==========================================================================
  // Host core reset, after the reply to its write has been sent
  // ==========================================================================
  logic [15:0] commits;
  logic [15:0] reset_after;
  logic        reset_pending;
  logic [6:0]  reset_delay;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      commits         <= '0;
      reset_after     <= '0;
      reset_pending   <= 1'b0;
      reset_delay     <= '0;
      host_core_reset <= 1'b0;
    end else begin
      host_core_reset <= 1'b0;
      if (reply_commit) commits <= commits + 16'd1;

      // The sent count moves once the reply's last FCS byte is in the output
      // cells, and the reset then waits another 32 core cycles, past the gap
      // that follows, so that a request sent 1 us after the reply is taken.
      if (core_reset_request) begin
        reset_pending <= 1'b1;
        reset_after   <= commits + 16'd1;
        reset_delay   <= '0;
      end else if (reset_pending && replies_sent == reset_after) begin
        reset_delay <= reset_delay + 7'd1;
        if (reset_delay == 7'd31) begin
          reset_pending   <= 1'b0;
          host_core_reset <= 1'b1;
        end
      end
    end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  mgmt_tx transmit (
    .core_clk(core_clk), .core_rst(core_rst),
    .slot_free(reply_slot_free), .write_enable(reply_write),
    .write_index(reply_index), .write_data(reply_data),
    .commit(reply_commit), .commit_length(reply_length), .sent_frames(replies_sent),
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .txc(txc), .tx_ctl(tx_ctl), .txd(txd));

endmodule
