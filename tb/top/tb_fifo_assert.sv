// ============================================================================
// tb_fifo_assert.sv : record FIFO Gray-count assertions
// ============================================================================

module tb_fifo_assert #(
  parameter int LINK = 0
) (
  input logic       word_clk,
  input logic       core_clk,
  input logic       reset,              // channel reset, either side
  input logic [7:0] write_count,        // word domain, binary
  input logic [7:0] write_count_gray,   // word domain, crossing
  input logic [7:0] seen_gray,          // core domain, after the synchronizer
  input logic [7:0] written,            // core domain, decoded
  input logic [7:0] read_count          // core domain
);

  timeunit 1ps;
  timeprecision 1ps;

  int     violations = 0;
  longint checks     = 0;
  int     log_fd     = 0;
  int     peak       = 0;       // highest core-side occupancy

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  task automatic report(input string text);
    violations++;
    if (violations <= 10) begin
      $display("record FIFO of link %0d at %0t: %s", LINK, $realtime, text);
      if (log_fd != 0) $fwrite(log_fd, "A %0d %0.0f %s\n", LINK, $realtime, text);
    end
  endtask

  // ==========================================================================
  // Core side never ahead of the write side
  // ==========================================================================
  // Both differences are taken modulo 256. A synchronized count that passed
  // the written one shows up as a difference above the 128 slots.
  logic [7:0] lead_seen;
  logic [7:0] lead_written;
  logic [7:0] occupancy;

  always @(posedge core_clk) begin
    if (!reset) begin
      checks++;
      lead_seen    = write_count - gray_to_binary(seen_gray);
      lead_written = write_count - written;
      occupancy    = written - read_count;
      if (lead_seen > 8'd128)
        report($sformatf("synchronized count %0d passes written count %0d",
                         gray_to_binary(seen_gray), write_count));
      if (lead_written > 8'd128)
        report($sformatf("decoded count %0d passes written count %0d", written, write_count));
      if (occupancy > 8'd128)
        report($sformatf("occupancy %0d above 128 slots", occupancy));
      if (int'(occupancy) > peak) peak = int'(occupancy);
    end
  end

  // ==========================================================================
  // One Gray step per word clock
  // ==========================================================================
  logic [7:0] gray_last = '0;

  always @(posedge word_clk) begin
    if (!reset && $countones(write_count_gray ^ gray_last) > 1)
      report($sformatf("Gray count moved %0d bits, 0x%02x to 0x%02x",
                       $countones(write_count_gray ^ gray_last), gray_last, write_count_gray));
    gray_last = write_count_gray;
  end

endmodule
