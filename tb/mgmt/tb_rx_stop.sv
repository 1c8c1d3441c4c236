// ============================================================================
// tb_rx_stop.sv : management receive read count across a stopped clock
// ============================================================================

`timescale 1ps / 1ps

module tb_rx_stop;
  import mdp_pkg::*;

  // ==========================================================================
  // Clocks and receiver
  // ==========================================================================
  logic       rx_clk        = 1'b0;
  logic       core_clk      = 1'b0;
  logic       rx_stopped    = 1'b0;
  logic       rx_rst        = 1'b1;
  logic       rx_flush      = 1'b1;
  logic       core_rst      = 1'b1;
  logic       data_valid    = 1'b0;
  logic [7:0] data          = '0;
  logic       frame_release = 1'b0;
  logic       frame_ready;
  logic [8:0] frame_length;
  logic [7:0] read_data;
  logic [15:0] dropped_frames;

  // The receive clock holds its level while stopped. A restart from low
  // gives a rising edge at once, followed by a high phase of restart_high,
  // so a short value makes the first edge a runt.
  realtime restart_high = 4000;
  realtime core_phase   = 0;
  int      seed         = 1;

  initial forever begin
    #4000;
    if (rx_stopped) begin
      wait (!rx_stopped);
      rx_clk = !rx_clk;
      if (rx_clk) begin
        #(restart_high);
        rx_clk = 1'b0;
      end
    end else begin
      rx_clk = !rx_clk;
    end
  end

  // core_clk phase drawn on every seed but 1
  initial begin
    void'($value$plusargs("verilator+seed+%d", seed));
    if (seed != 1) core_phase = realtime'($urandom_range(11111));
    #(core_phase);
    forever #5556 core_clk = !core_clk;
  end

  mgmt_rx dut (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .rx_flush       (rx_flush),
    .data_valid     (data_valid),
    .data_error     (1'b0),
    .data           (data),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .frame_ready    (frame_ready),
    .frame_length   (frame_length),
    .read_index     (9'd0),
    .read_data      (read_data),
    .frame_release  (frame_release),
    .dropped_frames (dropped_frames)
  );

  int errors;

  task automatic error(input string text);
    errors++;
    $display("  error at %0t ps: %s", $time, text);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // 64-byte frame with a good FCS, one byte a receive cycle
  task automatic send_frame();
    logic [31:0] crc;
    logic [7:0]  bytes [$];
    bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    crc   = '1;
    for (int i = 0; i < 60; i++) begin
      bytes.push_back(8'(i));
      crc = crc32_byte(crc, 8'(i));
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    foreach (bytes[i]) begin
      @(negedge rx_clk);
      data_valid = 1'b1;
      data       = bytes[i];
    end
    @(negedge rx_clk);
    data_valid = 1'b0;
    repeat (12) @(negedge rx_clk);
  endtask

  task automatic release_frame();
    @(negedge core_clk);
    while (!frame_ready) @(negedge core_clk);
    frame_release = 1'b1;
    @(negedge core_clk);
    frame_release = 1'b0;
    @(negedge core_clk);
  endtask

  // receive side's view of the read count against the core's
  function automatic int ahead();
    return int'(3'(dut.read_slots_sync - dut.read_slots));
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================
  // Two frames are read, four more are written, and the core reads two of
  // them while the receive clock is stopped, so the read count moves from 2
  // to 4 (Gray 011 to 110). The first receive edge after the restart takes
  // the mix 111 (5), one slot more than the core has read, and the receive
  // side must never show it.
  logic [2:0] late;
  int         worst;

  initial begin
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (4) @(negedge rx_clk);
    rx_flush = 1'b0;
    rx_rst   = 1'b0;

    repeat (2) begin
      send_frame();
      release_frame();
    end
    repeat (4) send_frame();
    repeat (20) @(negedge core_clk);
    if (dut.read_slots != 3'd2 || dut.write_slots != 3'd6)
      error($sformatf("counts before the stop, read %0d written %0d", dut.read_slots, dut.write_slots));

    @(negedge rx_clk) rx_stopped = 1'b1;
    repeat (2) release_frame();
    repeat (20) @(negedge core_clk);

    // the mix that shows the most slots read
    worst = 0;
    late  = '0;
    for (int m = 0; m < 8; m++) begin
      logic [2:0] mixed;
      mixed = dut.read_slots_gray ^ (3'(m) & (dut.read_slots_skew.d_last ^ dut.read_slots_gray));
      if (int'(3'(gray2bin3(mixed) - dut.read_slots)) inside {[1:3]} &&
          int'(3'(gray2bin3(mixed) - dut.read_slots)) > worst) begin
        worst = int'(3'(gray2bin3(mixed) - dut.read_slots));
        late  = 3'(m) & (dut.read_slots_skew.d_last ^ dut.read_slots_gray);
      end
    end
    if (worst == 0) error("no mix ahead of the core");
    $display("  read count %0d to %0d with the receive clock stopped, Gray %b to %b, forced mix %b",
             gray2bin3(dut.read_slots_skew.d_last), dut.read_slots, dut.read_slots_skew.d_last,
             dut.read_slots_gray, dut.read_slots_gray ^ late);
    force dut.read_slots_skew.late = late;

    rx_stopped = 1'b0;
    @(posedge rx_clk) #1;
    release dut.read_slots_skew.late;
    @(posedge rx_clk) #1;
    $display("  synchronizer showed %b at the second edge", dut.read_slots_gray_sync);
    if (dut.read_slots_gray_sync != (dut.read_slots_gray ^ late)) error("synchronizer did not show the forced mix");
    worst = 0;
    repeat (8) begin
      if (ahead() inside {[1:3]} && ahead() > worst) worst = ahead();
      @(posedge rx_clk) #1;
    end
    $display("  receive side read count %0d, core %0d", dut.read_slots_sync, dut.read_slots);
    if (worst != 0) error($sformatf("receive side saw %0d slots read more than the core", worst));
    if (dut.read_slots_sync != dut.read_slots) error("receive side never caught up with the read count");

    drawn_stops();

    if (errors == 0) $display("PASS rx_read_count_after_stop");
    else             $display("FAIL rx_read_count_after_stop (%0d errors)", errors);
    $finish;
  end

  // ==========================================================================
  // Stops drawn from the seed
  // ==========================================================================
  // The buffer is filled, the receive clock stops at a drawn point and the
  // core reads 2 to 4 frames meanwhile. The clock restarts after a drawn
  // time, from low with a first high phase of 0.3 to 4 ns, and the late-bit
  // model alone decides the first sample. A mix ahead of the core arises in
  // about a quarter of the stops.
  localparam int STOPS = 16;

  task automatic drawn_stops();
    int      released;
    int      mixes_ahead;
    int      first_ahead;
    realtime stopped_at;
    realtime stop_length;
    logic [2:0] gray_before;
    logic [2:0] first_sample;

    mixes_ahead = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      while (3'(dut.write_slots - dut.read_slots_sync) != 3'd4) send_frame();
      repeat (20) @(negedge core_clk);

      repeat ($urandom_range(7)) @(posedge rx_clk);
      @(negedge rx_clk);
      #($urandom_range(3900));
      rx_stopped   = 1'b1;
      stopped_at   = $realtime;
      gray_before  = dut.read_slots_gray;
      released     = 2 + int'($urandom_range(2));
      restart_high = realtime'(300 + $urandom_range(3700));
      repeat (released) release_frame();
      repeat (2 + $urandom_range(40)) @(negedge core_clk);
      #($urandom_range(5555));

      stop_length = $realtime - stopped_at;
      rx_stopped = 1'b0;
      @(posedge rx_clk) #1;
      first_sample = dut.read_slots_gray_meta;
      first_ahead  = int'(3'(gray2bin3(first_sample) - dut.read_slots));
      if (!(first_ahead inside {[1:3]})) first_ahead = 0;
      if (first_ahead != 0) mixes_ahead++;

      worst = 0;
      repeat (8) begin
        @(posedge rx_clk) #1;
        if (ahead() inside {[1:3]} && ahead() > worst) worst = ahead();
      end
      $display("  stop %2d: %0d frames read in %0.1f ns, Gray %b to %b, first sample %b (%0d ahead), first high phase %0.0f ps, receive side %0d, core %0d",
               stop, released, stop_length / 1000.0, gray_before, dut.read_slots_gray,
               first_sample, first_ahead, restart_high, dut.read_slots_sync, dut.read_slots);
      restart_high = 4000;
      if (worst != 0) error($sformatf("stop %0d: receive side saw %0d slots read more than the core", stop, worst));
      if (dut.read_slots_sync != dut.read_slots) error($sformatf("stop %0d: receive side never caught up", stop));
    end
    $display("  drawn stops: %0d of %0d first samples ahead of the core", mixes_ahead, STOPS);
  endtask

  function automatic logic [2:0] gray2bin3(input logic [2:0] g);
    return {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
  endfunction

  initial begin
    #5_000_000_000;
    $display("FAIL rx_read_count_after_stop (watchdog)");
    $finish;
  end

endmodule
