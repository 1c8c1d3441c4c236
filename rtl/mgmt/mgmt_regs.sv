// ============================================================================
// mgmt_regs.sv : host register bank
// ============================================================================

module mgmt_regs (
  input  logic        clk,
  input  logic        rst,

  // register bus
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  input  logic [31:0] probe_address,
  output logic        probe_mapped,

  // controls
  output logic        host_core_reset,
  output logic [2:0]  host_chan_reset,
  output logic [2:0]  host_link_reset,
  output logic        host_tx_reset,
  output logic        sod_req [3],
  input  logic        sod_busy [3],
  output logic        snapshot_enable,
  output logic [2:0]  phy_reset_n,
  output logic [47:0] own_mac,
  output logic [31:0] own_ip,

  // MDIO
  output logic        mdio_start,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,

  // status and counters
  input  mdp_pkg::link_status_t link_status [3],
  input  logic [2:0]  link_clock_ok,
  input  logic        mgmt_clock_ok,
  input  logic [1:0]  pll_locked,
  input  logic [31:0] cnt_accepted [3],
  input  logic [31:0] cnt_rejected [3],
  input  logic [31:0] cnt_dropped [3],
  input  logic [31:0] cnt_datagrams [4],
  input  logic [31:0] cnt_frames_a [4],
  input  logic [31:0] cnt_frames_b [4],
  input  logic [31:0] requests,
  input  logic [31:0] dropped_requests,
  input  logic [15:0] dropped_frames,
  input  logic [15:0] replies_sent,

  // reject log
  input  logic [31:0]  log_total,
  output logic [8:0]   log_entry,
  input  logic [159:0] log_data,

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

  import mdp_pkg::*;

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [31:0] DEVICE_ID = 32'h4D44_5031;
  localparam logic [31:0] VERSION   = 32'h0001_0000;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_CONTROL       = 16'h0003;
  localparam logic [15:0] REG_PHY_RESET     = 16'h0004;
  localparam logic [15:0] REG_MDIO          = 16'h0005;
  localparam logic [15:0] REG_REQUESTS      = 16'h0006;
  localparam logic [15:0] REG_DROPPED_FRAMES   = 16'h0007;
  localparam logic [15:0] REG_DROPPED_REQUESTS = 16'h0008;
  localparam logic [15:0] REG_REPLIES       = 16'h0009;
  localparam logic [15:0] REG_LOG_TOTAL     = 16'h000A;
  localparam logic [15:0] REG_MAC_HIGH      = 16'h0010;
  localparam logic [15:0] REG_MAC_LOW       = 16'h0011;
  localparam logic [15:0] REG_IP            = 16'h0012;

  // ==========================================================================
  // Mapped addresses
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [15:0] word;
    word = probe_address[15:0];
    probe_mapped <= 1'b0;
    if (probe_address[31:16] == 16'd0)
      case (word[15:12])
        4'h0:
          case (word[11:8])
            4'h0: probe_mapped <= word[7:0] <= 8'h0A || (word[7:0] >= 8'h10 && word[7:0] <= 8'h12);
            4'h1: probe_mapped <= word[7:6] != 2'd3 &&
                                  (word[5:0] <= 6'h0D || (word[5:0] >= 6'h10 && word[5:0] <= 6'h13));
            4'h2: probe_mapped <= !word[7] && word[3:0] <= 4'hA;
            4'h8: probe_mapped <= word[7:6] != 2'd3;
            default: probe_mapped <= 1'b0;
          endcase
        4'h1:    probe_mapped <= word[2:0] < 3'd5;
        default: probe_mapped <= 1'b0;
      endcase
  end

  // ==========================================================================
  // Port register defaults
  // ==========================================================================
  function automatic port_cfg_t port_default(input int pair, input bit copy_b);
    port_cfg_t cfg;
    cfg.enable   = 1'b1;
    cfg.dst_mac  = {40'h01_00_5E_00_00 | {32'd0, copy_b ? 8'h02 : 8'h01}, 8'(pair)};
    cfg.src_mac  = {40'h02_00_00_00_00 | {32'd0, copy_b ? 8'h0B : 8'h0A}, 8'(pair)};
    cfg.src_ip   = {8'd10, 8'd0, copy_b ? 8'd2 : 8'd1, 8'(pair)};
    cfg.dst_ip   = {8'd239, 8'd0, copy_b ? 8'd2 : 8'd1, 8'(pair)};
    cfg.src_port = 16'(20000 + pair);
    cfg.dst_port = 16'(20000 + pair);
    cfg.ttl      = 8'd16;
    return cfg;
  endfunction

  // ==========================================================================
  // Writes
  // ==========================================================================
  logic [31:0] resync_instrument [3];
  logic [31:0] resync_sequence   [3];
  logic        resync_busy       [3];
  logic        resync_done       [3];
  logic        resync_accepted   [3];
  logic        resync_dropped_valid [3];
  logic [31:0] resync_dropped    [3];
  logic [31:0] stage_price;
  logic [2:0]  phy_release;
  logic [20:0] phy_hold;

  // PHYs stay in reset for 2^20 core cycles after every core reset
  always_ff @(posedge clk or posedge rst)
    if (rst)              phy_hold <= '0;
    else if (!phy_hold[20]) phy_hold <= phy_hold + 21'd1;

  assign phy_reset_n = phy_hold[20] ? phy_release : 3'b000;
  logic [1:0]  channel;
  logic [5:0]  offset;

  assign channel = bus_address[7:6];
  assign offset  = bus_address[5:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_core_reset <= 1'b0;
      host_chan_reset <= '0;
      host_link_reset <= '0;
      host_tx_reset   <= 1'b0;
      snapshot_enable <= 1'b0;
      phy_release     <= 3'b111;
      own_mac         <= 48'h02_00_00_00_0C_00;
      own_ip          <= {8'd10, 8'd0, 8'd3, 8'd1};
      mdio_start      <= 1'b0;
      mdio_read       <= 1'b0;
      mdio_phy        <= '0;
      mdio_register   <= '0;
      mdio_write_data <= '0;
      hw_stage_index  <= '0;
      hw_stage_level  <= '0;
      hw_instrument   <= '0;
      hw_seq          <= '0;
      stage_price     <= '0;
      for (int n = 0; n < 3; n++) begin
        sod_req[n]              <= 1'b0;
        hw_stage_we[n]          <= 1'b0;
        hw_req_valid[n]         <= 1'b0;
        resync_instrument[n]    <= '0;
        resync_sequence[n]      <= '0;
        resync_busy[n]          <= 1'b0;
        resync_done[n]          <= 1'b0;
        resync_accepted[n]      <= 1'b0;
        resync_dropped_valid[n] <= 1'b0;
        resync_dropped[n]       <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        cfg_a[p] <= port_default(p, 1'b0);
        cfg_b[p] <= port_default(p, 1'b1);
      end
    end else begin
      host_core_reset <= 1'b0;
      host_chan_reset <= '0;
      host_link_reset <= '0;
      host_tx_reset   <= 1'b0;
      mdio_start      <= 1'b0;
      for (int n = 0; n < 3; n++) begin
        sod_req[n]     <= 1'b0;
        hw_stage_we[n] <= 1'b0;

        // resync handshake with the validator
        if (hw_req_valid[n] && hw_req_ready[n]) hw_req_valid[n] <= 1'b0;
        if (hw_done[n]) begin
          resync_busy[n]          <= 1'b0;
          resync_done[n]          <= 1'b1;
          resync_accepted[n]      <= hw_accepted[n];
          resync_dropped_valid[n] <= hw_dropped_valid[n];
          resync_dropped[n]       <= hw_highest_dropped[n];
        end
      end

      if (bus_write) begin
        // global block
        if (bus_address[15:8] == 8'h00)
          case (bus_address[7:0])
            REG_CONTROL[7:0]: begin
              host_core_reset <= bus_write_data[0];
              host_tx_reset   <= bus_write_data[1];
              snapshot_enable <= bus_write_data[8];
            end
            REG_PHY_RESET[7:0]: phy_release <= bus_write_data[2:0];
            REG_MDIO[7:0]: if (!mdio_busy) begin
              mdio_start      <= 1'b1;
              mdio_read       <= bus_write_data[28];
              mdio_phy        <= bus_write_data[25:21];
              mdio_register   <= bus_write_data[20:16];
              mdio_write_data <= bus_write_data[15:0];
            end
            REG_MAC_HIGH[7:0]: own_mac[47:32] <= bus_write_data[15:0];
            REG_MAC_LOW[7:0]:  own_mac[31:0]  <= bus_write_data;
            REG_IP[7:0]:       own_ip         <= bus_write_data;
            default: ;
          endcase

        // channel blocks
        if (bus_address[15:8] == 8'h01 && channel != 2'd3)
          case (offset)
            6'h00: begin
              host_chan_reset[channel] <= bus_write_data[0];
              host_link_reset[channel] <= bus_write_data[1];
              sod_req[channel]         <= bus_write_data[2];
            end
            6'h10: resync_instrument[channel] <= {24'd0, bus_write_data[7:0]};
            6'h11: resync_sequence[channel]   <= bus_write_data;
            6'h12: if (!resync_busy[channel]) begin
              resync_busy[channel]  <= 1'b1;
              resync_done[channel]  <= 1'b0;
              hw_req_valid[channel] <= 1'b1;
              hw_instrument         <= resync_instrument[channel][7:0];
              hw_seq                <= resync_sequence[channel];
            end
            default: ;
          endcase

        // staging windows, price word then size word of each level
        if (bus_address[15:8] == 8'h08 && channel != 2'd3) begin
          if (!offset[0]) begin
            stage_price <= bus_write_data;
          end else begin
            hw_stage_we[channel] <= 1'b1;
            hw_stage_index       <= offset[5:1];
            hw_stage_level       <= '{price: stage_price, size: bus_write_data};
          end
        end

        // feed ports, writes other than enable only while disabled
        if (bus_address[15:8] == 8'h02 && bus_address[7])
          ;
        else if (bus_address[15:8] == 8'h02)
          for (int p = 0; p < 4; p++)
            if (bus_address[6:5] == 2'(p)) begin
              if (!bus_address[4]) cfg_a[p] <= port_write(cfg_a[p], bus_address[3:0], bus_write_data);
              else                 cfg_b[p] <= port_write(cfg_b[p], bus_address[3:0], bus_write_data);
            end
      end
    end

  function automatic port_cfg_t port_write(input port_cfg_t cfg, input logic [3:0] index,
                                           input logic [31:0] value);
    port_cfg_t next;
    next = cfg;
    if (index == 4'd0) next.enable = value[0];
    else if (!cfg.enable)
      case (index)
        4'd1: next.dst_mac[47:32] = value[15:0];
        4'd2: next.dst_mac[31:0]  = value;
        4'd3: next.src_mac[47:32] = value[15:0];
        4'd4: next.src_mac[31:0]  = value;
        4'd5: next.src_ip         = value;
        4'd6: next.dst_ip         = value;
        4'd7: begin
          next.src_port = value[31:16];
          next.dst_port = value[15:0];
        end
        4'd8: next.ttl = value[7:0];
        default: ;
      endcase
    return next;
  endfunction

  // ==========================================================================
  // Reads, three cycles after bus_read
  // ==========================================================================
  logic [15:0] read_address;
  logic        read_pending;
  logic [31:0] cseq_high_latch [3];
  logic [31:0] read_value;
  logic [15:8] value_address;
  logic        value_pending;
  logic [31:0] log_stage;
  logic [31:0] global_stage;
  logic [31:0] channel_stage;
  logic [31:0] port_stage;
  logic [1:0]  read_channel;
  logic [5:0]  read_offset;
  port_cfg_t   read_port;
  logic [31:0] read_frames;

  assign log_entry    = bus_address[11:3];
  assign read_channel = read_address[7:6];
  assign read_offset  = read_address[5:0];

  always_comb begin
    read_port   = read_address[4] ? cfg_b[read_address[6:5]] : cfg_a[read_address[6:5]];
    read_frames = read_address[4] ? cnt_frames_b[read_address[6:5]] : cnt_frames_a[read_address[6:5]];
  end

  // Each block is selected in its own stage, and the block is chosen one
  // cycle later, to keep the wide multiplexer off one cycle.
  logic [31:0] log_value;
  logic [31:0] global_value;
  logic [31:0] channel_value;
  logic [31:0] port_value;

  always_comb begin
    log_value = '0;
      case (read_address[2:0])
        3'd0:    log_value = log_data[159:128];
        3'd1:    log_value = log_data[127:96];
        3'd2:    log_value = log_data[95:64];
        3'd3:    log_value = log_data[63:32];
        3'd4:    log_value = log_data[31:0];
        default: log_value = '0;
      endcase
  end

  always_comb begin
    global_value = '0;
      case (read_address[7:0])
        REG_ID[7:0]:               global_value = DEVICE_ID;
        REG_VERSION[7:0]:          global_value = VERSION;
        REG_STATUS[7:0]:           global_value = {26'd0, mgmt_clock_ok, link_clock_ok, pll_locked};
        REG_CONTROL[7:0]:          global_value = {23'd0, snapshot_enable, 8'd0};
        REG_PHY_RESET[7:0]:        global_value = {29'd0, phy_release};
        REG_MDIO[7:0]:             global_value = {mdio_busy, 15'd0, mdio_read_data};
        REG_REQUESTS[7:0]:         global_value = requests;
        REG_DROPPED_FRAMES[7:0]:   global_value = {16'd0, dropped_frames};
        REG_DROPPED_REQUESTS[7:0]: global_value = dropped_requests;
        REG_REPLIES[7:0]:          global_value = {16'd0, replies_sent};
        REG_LOG_TOTAL[7:0]:        global_value = log_total;
        REG_MAC_HIGH[7:0]:         global_value = {16'd0, own_mac[47:32]};
        REG_MAC_LOW[7:0]:          global_value = own_mac[31:0];
        REG_IP[7:0]:               global_value = own_ip;
        default:                   global_value = '0;
      endcase
  end

  always_comb begin
    channel_value = '0;
    if (read_channel != 2'd3) begin
      case (read_offset)
        6'h01: channel_value = {16'd0, link_status[read_channel].epoch, 3'd0, link_clock_ok[read_channel],
                             sod_busy[read_channel], link_status[read_channel].rejoin,
                             link_status[read_channel].trained, link_status[read_channel].open};
        6'h02: channel_value = link_status[read_channel].last_cseq[31:0];
        6'h03: channel_value = cseq_high_latch[read_channel];
        6'h04: channel_value = link_status[read_channel].records;
        6'h05: channel_value = {16'd0, link_status[read_channel].crc_faults};
        6'h06: channel_value = {16'd0, link_status[read_channel].framing_faults};
        6'h07: channel_value = {16'd0, link_status[read_channel].clock_losses};
        6'h08: channel_value = {16'd0, link_status[read_channel].sequence_faults};
        6'h09: channel_value = {16'd0, link_status[read_channel].epochs};
        6'h0A: channel_value = {16'd0, link_status[read_channel].marker_timeouts};
        6'h0B: channel_value = cnt_accepted[read_channel];
        6'h0C: channel_value = cnt_rejected[read_channel];
        6'h0D: channel_value = cnt_dropped[read_channel];
        6'h10: channel_value = resync_instrument[read_channel];
        6'h11: channel_value = resync_sequence[read_channel];
        6'h12: channel_value = {28'd0, resync_dropped_valid[read_channel], resync_accepted[read_channel],
                             resync_done[read_channel], resync_busy[read_channel]};
        6'h13: channel_value = resync_dropped[read_channel];
        default: channel_value = '0;
      endcase
    end
  end

  always_comb begin
    port_value = '0;
    if (!read_address[7]) begin
      case (read_address[3:0])
        4'd0:    port_value = {31'd0, read_port.enable};
        4'd1:    port_value = {16'd0, read_port.dst_mac[47:32]};
        4'd2:    port_value = read_port.dst_mac[31:0];
        4'd3:    port_value = {16'd0, read_port.src_mac[47:32]};
        4'd4:    port_value = read_port.src_mac[31:0];
        4'd5:    port_value = read_port.src_ip;
        4'd6:    port_value = read_port.dst_ip;
        4'd7:    port_value = {read_port.src_port, read_port.dst_port};
        4'd8:    port_value = {24'd0, read_port.ttl};
        4'd9:    port_value = read_frames;
        4'd10:   port_value = cnt_datagrams[read_address[6:5]];
        default: port_value = '0;
      endcase
    end
  end

  // The high word of the channel sequence is latched by the read of the low
  // word, so the two reads give one consistent value.
  always_comb
    case (value_address[15:8])
      8'h00:   read_value = global_stage;
      8'h01:   read_value = channel_stage;
      8'h02:   read_value = port_stage;
      default: read_value = value_address[15:12] == 4'h1 ? log_stage : 32'd0;
    endcase

  always_ff @(posedge clk) begin
    log_stage     <= log_value;
    global_stage  <= global_value;
    channel_stage <= channel_value;
    port_stage    <= port_value;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending  <= 1'b0;
      value_pending <= 1'b0;
      read_address  <= '0;
      value_address <= '0;
      bus_read_data <= '0;
      for (int n = 0; n < 3; n++) cseq_high_latch[n] <= '0;
    end else begin
      read_pending  <= bus_read;
      value_pending <= read_pending;
      if (bus_read) read_address <= bus_address;
      if (read_pending) begin
        value_address <= read_address[15:8];
        if (read_address[15:8] == 8'h01 && read_offset == 6'h02 && read_channel != 2'd3)
          cseq_high_latch[read_channel] <= link_status[read_channel].last_cseq[63:32];
      end
      if (value_pending) bus_read_data <= read_value;
    end

endmodule
