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

  task automatic close_frame();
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
