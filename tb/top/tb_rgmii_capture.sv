// ============================================================================
// tb_rgmii_capture.sv : RGMII transmit capture into frames
// ============================================================================

module tb_rgmii_capture #(
  parameter string NAME = "A0"
) (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);

  timeunit 1ps;
  timeprecision 1ps;

  // The PHY adds the clock delay, so each half is sampled 2 ns after its edge.
  localparam int SAMPLE_DELAY = 2000;

  int      log_fd       = 0;
  int      pcap_fd      = 0;
  longint  cycle        = 0;
  int      frames       = 0;
  int      errors       = 0;
  int      idle_noise   = 0;
  realtime last_active  = 0;
  bit      active       = 1'b0;

  byte unsigned data [$];
  byte unsigned last_frame [$];
  realtime      start_time;
  longint       start_cycle;
  bit           frame_error;

  logic       ctl_rise;
  logic       ctl_fall;
  logic [3:0] data_rise;
  logic [3:0] data_fall;
  realtime    edge_time;

  // ==========================================================================
  // Classic libpcap file
  // ==========================================================================
  // Nanosecond magic, Ethernet link type, every field little-endian. Each
  // record holds the frame from the destination MAC to the FCS and is
  // stamped with the first TXC edge of its preamble.
  localparam int unsigned PCAP_MAGIC_NS = 32'hA1B2_3C4D;
  localparam int unsigned PCAP_SNAPLEN  = 65535;
  localparam int unsigned LINK_ETHERNET = 1;

  function automatic void pcap_bytes(input int unsigned value, input int count);
    for (int i = 0; i < count; i++) $fwrite(pcap_fd, "%c", 8'(value >> (8 * i)));
  endfunction

  function automatic bit open_pcap(input string path);
    pcap_fd = $fopen(path, "wb");
    if (pcap_fd == 0) return 1'b0;
    pcap_bytes(PCAP_MAGIC_NS, 4);
    pcap_bytes(2, 2);
    pcap_bytes(4, 2);
    pcap_bytes(0, 4);
    pcap_bytes(0, 4);
    pcap_bytes(PCAP_SNAPLEN, 4);
    pcap_bytes(LINK_ETHERNET, 4);
    $fflush(pcap_fd);
    return 1'b1;
  endfunction

  function automatic void close_pcap();
    if (pcap_fd != 0) $fclose(pcap_fd);
    pcap_fd = 0;
  endfunction

  // The preamble and SFD are left out only when all eight bytes are there,
  // so a frame cut inside its preamble is kept whole for the reader to judge.
  function automatic void write_record();
    longint unsigned stamp;
    int              first;
    int unsigned     length;
    first = data.size() >= 8 ? 8 : 0;
    for (int i = 0; i < 8 && first != 0; i++)
      if (data[i] != (i == 7 ? 8'hD5 : 8'h55)) first = 0;
    stamp  = longint'($floor(start_time / 1000.0));
    length = 32'(data.size() - first);
    pcap_bytes(32'(stamp / 64'd1_000_000_000), 4);
    pcap_bytes(32'(stamp % 64'd1_000_000_000), 4);
    pcap_bytes(length, 4);
    pcap_bytes(length, 4);
    for (int i = first; i < data.size(); i++) $fwrite(pcap_fd, "%c", data[i]);
    $fflush(pcap_fd);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  task automatic close_frame();
    if (pcap_fd != 0) write_record();
    if (log_fd != 0) begin
      $fwrite(log_fd, "F %s %0.0f %0d %0.0f %0d %0d ", NAME, start_time, start_cycle, edge_time,
              frame_error, data.size());
      foreach (data[i]) $fwrite(log_fd, "%02x", data[i]);
      $fwrite(log_fd, "\n");
      $fflush(log_fd);
    end
    frames++;
    last_frame = data;
    data.delete();
    active = 1'b0;
  endtask

  always begin
    @(posedge txc);
    edge_time = $realtime;
    cycle++;
    #(SAMPLE_DELAY);
    ctl_rise  = tx_ctl;
    data_rise = txd;
    @(negedge txc);
    #(SAMPLE_DELAY);
    ctl_fall  = tx_ctl;
    data_fall = txd;

    if (ctl_rise) begin
      if (!active) begin
        active      = 1'b1;
        start_time  = edge_time;
        start_cycle = cycle;
        frame_error = 1'b0;
      end
      if (!ctl_fall) begin
        frame_error = 1'b1;
        errors++;
      end
      data.push_back({data_fall, data_rise});
      last_active = $realtime;
    end else begin
      if (active) close_frame();
      if (ctl_fall || data_rise != 0 || data_fall != 0) idle_noise++;
    end
  end

endmodule
