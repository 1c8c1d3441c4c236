// ============================================================================
// tb_rgmii_source.sv : management PHY receive side, RGMII driver
// ============================================================================

module tb_rgmii_source (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and queue
  // ==========================================================================
  real ppm_offset    = 0.0;
  bit  clock_stopped = 1'b0;
  int  log_fd        = 0;

  // byte queue, bit 8 marks a byte inside a frame and bit 9 its last byte
  logic [9:0] queue [$];
  int         frames_sent = 0;

  logic [11:0] frame_bytes [$];     // {last, first, byte} lines of the frame file
  int          frame_start [$];

  function automatic bit load(input string path);
    int          fd;
    int          fields;
    logic [11:0] line;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b1;        // a case without management traffic
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h\n", line);
      if (fields == 1) begin
        if (line[8]) frame_start.push_back(frame_bytes.size());
        frame_bytes.push_back(line);
      end else if (fields > 0) begin
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit send(input int index);
    int position;
    if (index < 0 || index >= frame_start.size()) return 1'b0;
    position = frame_start[index];
    forever begin
      queue.push_back({frame_bytes[position][9], 1'b1, frame_bytes[position][7:0]});
      if (frame_bytes[position][9]) break;
      position++;
    end
    for (int i = 0; i < 12; i++) queue.push_back(10'd0);
    if (log_fd != 0) $fwrite(log_fd, "Q %0.0f %0d\n", $realtime, index);
    return 1'b1;
  endfunction

  function automatic bit busy();
    return queue.size() != 0;
  endfunction

  // ==========================================================================
  // Clock and data
  // ==========================================================================
  // Data changes a quarter period before each clock edge, as a PHY with the
  // receive clock delay added presents it.
  logic [9:0] current;
  realtime    next_time;

  function automatic real quarter();
    return 2000.0 / (1.0 + ppm_offset * 1.0e-6);
  endfunction

  initial begin
    rxc     = 1'b0;
    rx_ctl  = 1'b0;
    rxd     = 4'd0;
    current = '0;
    next_time = 1000.0;
    #1000;
    forever begin
      // bytes that fall in a clock stop are lost, as on a broken line
      current = '0;
      if (queue.size() != 0) begin
        current = queue.pop_front();
        if (current[9] && !clock_stopped) frames_sent++;
        if (clock_stopped) current = '0;
      end
      rx_ctl = current[8];
      rxd    = current[3:0];
      next_time += quarter();
      #(next_time - $realtime);
      if (!clock_stopped) rxc = 1'b1;
      next_time += quarter();
      #(next_time - $realtime);
      rxd = current[7:4];
      next_time += quarter();
      #(next_time - $realtime);
      rxc = 1'b0;
      next_time += quarter();
      #(next_time - $realtime);
    end
  end

endmodule
