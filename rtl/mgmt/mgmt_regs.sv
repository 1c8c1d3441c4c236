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
  input  logic [31:0] cnt_trades [3],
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
  output logic         log_read,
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
  localparam logic [31:0] VERSION   = 32'h0001_0100;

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
                                  (word[5:0] <= 6'h0E || (word[5:0] >= 6'h10 && word[5:0] <= 6'h13));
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

  // A port register write is decoded here and applied one cycle later from
  // registers, because the 1,600 port register bits sit beside their MACs
  // across the die. Bus writes are at least four cycles apart (one word
  // takes four bytes, assertion below), so the next write always sees the
  // enable that this one set.
  logic [3:0]  port_we_a;
  logic [3:0]  port_we_b;
  logic [3:0]  port_field_q;
  logic [31:0] port_value_q;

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
      port_we_a    <= '0;
      port_we_b    <= '0;
      port_field_q <= '0;
      port_value_q <= '0;
    end else begin
      port_we_a <= '0;
      port_we_b <= '0;
      for (int p = 0; p < 4; p++) begin
        if (port_we_a[p]) cfg_a[p] <= port_write(cfg_a[p], port_field_q, port_value_q);
        if (port_we_b[p]) cfg_b[p] <= port_write(cfg_b[p], port_field_q, port_value_q);
      end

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

        // Staging windows, price word then size word of each level. The price
        // goes out on the shared level lines at once, because the validator
        // takes them only with hw_stage_we.
        if (bus_address[15:8] == 8'h08 && channel != 2'd3) begin
          if (!offset[0]) begin
            hw_stage_level.price <= bus_write_data;
          end else begin
            hw_stage_we[channel] <= 1'b1;
            hw_stage_index       <= offset[5:1];
            hw_stage_level.size  <= bus_write_data;
          end
        end

        // feed ports, writes other than enable only while disabled
        if (bus_address[15:8] == 8'h02 && bus_address[7])
          ;
        else if (bus_address[15:8] == 8'h02) begin
          port_field_q <= bus_address[3:0];
          port_value_q <= bus_write_data;
          for (int p = 0; p < 4; p++)
            if (bus_address[6:5] == 2'(p)) begin
              if (!bus_address[4]) port_we_a[p] <= 1'b1;
              else                 port_we_b[p] <= 1'b1;
            end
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
  // Port register copy for reads
  // ==========================================================================
  // Reads of the port registers come from a block RAM copy written beside
  // the registers, which keeps the 1,600 register bits out of the read
  // multiplexer. A word not written since the last core reset reads from
  // its reset value instead, because the RAM itself is not cleared.
  function automatic logic [31:0] port_word(input port_cfg_t cfg, input logic [3:0] index);
    case (index)
      4'd0:    return {31'd0, cfg.enable};
      4'd1:    return {16'd0, cfg.dst_mac[47:32]};
      4'd2:    return cfg.dst_mac[31:0];
      4'd3:    return {16'd0, cfg.src_mac[47:32]};
      4'd4:    return cfg.src_mac[31:0];
      4'd5:    return cfg.src_ip;
      4'd6:    return cfg.dst_ip;
      4'd7:    return {cfg.src_port, cfg.dst_port};
      4'd8:    return {24'd0, cfg.ttl};
      default: return 32'd0;
    endcase
  endfunction

  logic [3:0]   port_index;
  logic         port_enabled;
  logic         port_taken;
  logic [31:0]  port_written_value;
  logic [127:0] port_written;

  // Bus reads and writes never share a cycle, so the copy never sees a
  // read-write collision and needs no collision logic.
  (* ram_style = "block", no_rw_check *)
  logic [31:0] port_copy [128];

  logic [3:0] enabled_a, enabled_b;

  // Members are taken from whole-element copies here and in the read sources
  // below, because Icarus cannot select a member of an array element.
  for (genvar p = 0; p < 4; p++) begin : port_enable
    mdp_pkg::port_cfg_t config_a, config_b;
    assign config_a     = cfg_a[p];
    assign config_b     = cfg_b[p];
    assign enabled_a[p] = config_a.enable;
    assign enabled_b[p] = config_b.enable;
  end

  assign port_index   = bus_address[3:0];
  assign port_enabled = bus_address[4] ? enabled_b[bus_address[6:5]] : enabled_a[bus_address[6:5]];
  assign port_taken   = bus_write && bus_address[15:7] == 9'h004 && port_index <= 4'd8 &&
                        (port_index == 4'd0 || !port_enabled);

  always_comb
    case (port_index)
      4'd0:       port_written_value = {31'd0, bus_write_data[0]};
      4'd1, 4'd3: port_written_value = {16'd0, bus_write_data[15:0]};
      4'd8:       port_written_value = {24'd0, bus_write_data[7:0]};
      default:    port_written_value = bus_write_data;
    endcase

  always_ff @(posedge clk)
    if (port_taken) port_copy[bus_address[6:0]] <= port_written_value;

  always_ff @(posedge clk or posedge rst)
    if (rst)             port_written <= '0;
    else if (port_taken) port_written[bus_address[6:0]] <= 1'b1;

  // ==========================================================================
  // Reads, three cycles after bus_read
  // ==========================================================================
  // Cycle 1 decodes the address into one-hot selects, cycle 2 forms each
  // block's word as an AND-OR of its selected sources (zero when another
  // block is addressed), and cycle 3 ORs the blocks together.
  localparam int GLOBALS = 19;
  localparam int FIELDS  = 20;

  logic                read_pending;
  logic                value_pending;
  logic [GLOBALS-1:0]  global_select;
  logic [FIELDS-1:0]   field_select [3];
  logic [4:0]          log_select;
  logic                port_word_select;
  logic [7:0]          frames_select;
  logic [3:0]          datagrams_select;
  logic [31:0]         port_copy_word;
  logic                port_copy_written;
  logic [31:0]         port_default_word;
  logic [31:0]         cseq_high_latch [3];
  logic [31:0]         global_stage;
  logic [31:0]         channel_stage;
  logic [31:0]         port_stage;
  logic [31:0]         log_stage;

  // Reading word 0 of a log entry loads the RAM output register, which then
  // holds the entry for words 1 to 4.
  assign log_entry = bus_address[11:3];
  assign log_read  = bus_read && bus_address[15:12] == 4'h1 && bus_address[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < GLOBALS; k++)
      global_select[k] <= bus_address[15:8] == 8'h00 && bus_address[7:0] == 8'(k);
    for (int n = 0; n < 3; n++)
      for (int f = 0; f < FIELDS; f++)
        field_select[n][f] <= bus_address[15:8] == 8'h01 && channel == 2'(n) && offset == 6'(f);
    for (int w = 0; w < 5; w++)
      log_select[w] <= bus_address[15:12] == 4'h1 && bus_address[2:0] == 3'(w);
    port_word_select <= bus_address[15:7] == 9'h004 && port_index <= 4'd8;
    for (int p = 0; p < 8; p++)
      frames_select[p] <= bus_address[15:7] == 9'h004 && bus_address[6:4] == 3'(p) && port_index == 4'd9;
    for (int p = 0; p < 4; p++)
      datagrams_select[p] <= bus_address[15:7] == 9'h004 && bus_address[6:5] == 2'(p) &&
                             port_index == 4'd10;

    if (bus_read) port_copy_word <= port_copy[bus_address[6:0]];
    port_copy_written <= port_written[bus_address[6:0]];
    port_default_word <= port_word(port_default(int'(bus_address[6:5]), bus_address[4]), port_index);
  end

  // block words
  logic [31:0] global_value;
  logic [31:0] channel_value;
  logic [31:0] port_value;
  logic [31:0] log_value;
  logic [31:0] global_source [GLOBALS];
  logic [31:0] channel_source [3][FIELDS];
  mdp_pkg::link_status_t status;
  logic [31:0] cseq_high [3];

  for (genvar n = 0; n < 3; n++) begin : channel_cseq
    mdp_pkg::link_status_t selected;
    assign selected     = link_status[n];
    assign cseq_high[n] = selected.last_cseq[63:32];
  end

  always_comb begin
    for (int k = 0; k < GLOBALS; k++)
      global_source[k] = 32'd0;
    global_source[REG_ID[4:0]]               = DEVICE_ID;
    global_source[REG_VERSION[4:0]]          = VERSION;
    global_source[REG_STATUS[4:0]]           = {26'd0, mgmt_clock_ok, link_clock_ok, pll_locked};
    global_source[REG_CONTROL[4:0]]          = {23'd0, snapshot_enable, 8'd0};
    global_source[REG_PHY_RESET[4:0]]        = {29'd0, phy_release};
    global_source[REG_MDIO[4:0]]             = {mdio_busy, 15'd0, mdio_read_data};
    global_source[REG_REQUESTS[4:0]]         = requests;
    global_source[REG_DROPPED_FRAMES[4:0]]   = {16'd0, dropped_frames};
    global_source[REG_DROPPED_REQUESTS[4:0]] = dropped_requests;
    global_source[REG_REPLIES[4:0]]          = {16'd0, replies_sent};
    global_source[REG_LOG_TOTAL[4:0]]        = log_total;
    global_source[REG_MAC_HIGH[4:0]]         = {16'd0, own_mac[47:32]};
    global_source[REG_MAC_LOW[4:0]]          = own_mac[31:0];
    global_source[REG_IP[4:0]]               = own_ip;

    for (int n = 0; n < 3; n++) begin
      status = link_status[n];
      for (int f = 0; f < FIELDS; f++)
        channel_source[n][f] = 32'd0;
      channel_source[n][5'h01] = {16'd0, status.epoch, 3'd0, link_clock_ok[n], sod_busy[n],
                                  status.rejoin, status.trained, status.open};
      channel_source[n][5'h02] = status.last_cseq[31:0];
      channel_source[n][5'h03] = cseq_high_latch[n];
      channel_source[n][5'h04] = status.records;
      channel_source[n][5'h05] = {16'd0, status.crc_faults};
      channel_source[n][5'h06] = {16'd0, status.framing_faults};
      channel_source[n][5'h07] = {16'd0, status.clock_losses};
      channel_source[n][5'h08] = {16'd0, status.sequence_faults};
      channel_source[n][5'h09] = {16'd0, status.epochs};
      channel_source[n][5'h0A] = {16'd0, status.marker_timeouts};
      channel_source[n][5'h0B] = cnt_accepted[n];
      channel_source[n][5'h0C] = cnt_rejected[n];
      channel_source[n][5'h0D] = cnt_dropped[n];
      channel_source[n][5'h0E] = cnt_trades[n];
      channel_source[n][5'h10] = resync_instrument[n];
      channel_source[n][5'h11] = resync_sequence[n];
      channel_source[n][5'h12] = {28'd0, resync_dropped_valid[n], resync_accepted[n],
                                  resync_done[n], resync_busy[n]};
      channel_source[n][5'h13] = resync_dropped[n];
    end

    global_value = '0;
    for (int k = 0; k < GLOBALS; k++)
      global_value |= {32{global_select[k]}} & global_source[k];

    channel_value = '0;
    for (int n = 0; n < 3; n++)
      for (int f = 0; f < FIELDS; f++)
        channel_value |= {32{field_select[n][f]}} & channel_source[n][f];

    port_value = {32{port_word_select}} & (port_copy_written ? port_copy_word : port_default_word);
    for (int p = 0; p < 4; p++)
      port_value |= ({32{frames_select[2*p]}} & cnt_frames_a[p]) |
                    ({32{frames_select[2*p+1]}} & cnt_frames_b[p]) |
                    ({32{datagrams_select[p]}} & cnt_datagrams[p]);

    log_value = ({32{log_select[0]}} & log_data[159:128]) | ({32{log_select[1]}} & log_data[127:96]) |
                ({32{log_select[2]}} & log_data[95:64])   | ({32{log_select[3]}} & log_data[63:32]) |
                ({32{log_select[4]}} & log_data[31:0]);
  end

  always_ff @(posedge clk) begin
    global_stage  <= global_value;
    channel_stage <= channel_value;
    port_stage    <= port_value;
    log_stage     <= log_value;
  end

  // The high word of the channel sequence is latched by the read of the low
  // word, so the two reads give one consistent value.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending  <= 1'b0;
      value_pending <= 1'b0;
      bus_read_data <= '0;
      for (int n = 0; n < 3; n++) cseq_high_latch[n] <= '0;
    end else begin
      read_pending  <= bus_read;
      value_pending <= read_pending;
      if (read_pending)
        for (int n = 0; n < 3; n++)
          if (field_select[n][5'h02]) cseq_high_latch[n] <= cseq_high[n];
      if (value_pending) bus_read_data <= global_stage | channel_stage | port_stage | log_stage;
    end

`ifndef SYNTHESIS
  // ==========================================================================
  // Bus write spacing
  // ==========================================================================
  // The delayed port register write relies on it.
  logic bus_write_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_write_q <= 1'b0;
    else     bus_write_q <= bus_write;

  always_ff @(posedge clk)
    if (bus_write)
      assert (!bus_write_q) else $error("mgmt_regs: bus writes in consecutive cycles");
`endif

endmodule
