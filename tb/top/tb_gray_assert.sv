// ============================================================================
// tb_gray_assert.sv : one-bit-step check on a crossing Gray count
// ============================================================================

module tb_gray_assert #(
  parameter string NAME  = "",
  parameter int    WIDTH = 4
) (
  input logic             source_clk,
  input logic             destination_clk,
  input logic             held,               // destination synchronizer in reset
  input logic [WIDTH-1:0] gray
);

  timeunit 1ps;
  timeprecision 1ps;

  int     violations = 0;
  longint steps      = 0;

  task automatic report(input string text);
    violations++;
    if (violations <= 10) $display("Gray count %s at %0t: %s", NAME, $realtime, text);
  endtask

  // ==========================================================================
  // One bit a source cycle
  // ==========================================================================
  // Source resets are not excluded. A change is excused only while the
  // destination synchronizer is itself held in reset, because it then
  // captures nothing.
  logic [WIDTH-1:0] source_last = '0;
  bit               held_since  = 1'b0;

  always @(posedge held) held_since = 1'b1;

  always @(posedge source_clk) begin
    if (gray !== source_last) begin
      steps++;
      if ($countones(gray ^ source_last) > 1 && !held && !held_since)
        report($sformatf("moved %0d bits in one source cycle, %b to %b",
                         $countones(gray ^ source_last), source_last, gray));
    end
    source_last = gray;
    held_since  = held;
  end

  // ==========================================================================
  // One bit between destination edges
  // ==========================================================================
  // The late-bit model of the synchronizers mixes only the bits that changed
  // since the last destination edge. It produces only counts that were sent
  // as long as this holds.
  // An edge more than twice the shortest period after the one before ends a
  // stopped clock, and the count has long settled by then.
  logic [WIDTH-1:0] destination_last = '0;
  realtime          edge_last        = 0;
  realtime          period_shortest  = 0;

  always @(posedge destination_clk) begin
    realtime gap;
    gap = $realtime - edge_last;
    if (edge_last > 0 && (period_shortest == 0 || gap < period_shortest)) period_shortest = gap;
    if (!held && period_shortest > 0 && gap <= 2 * period_shortest &&
        $countones(gray ^ destination_last) > 1)
      report($sformatf("moved %0d bits between destination edges, %b to %b",
                       $countones(gray ^ destination_last), destination_last, gray));
    destination_last = gray;
    edge_last        = $realtime;
  end

endmodule
