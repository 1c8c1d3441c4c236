// ============================================================================
// clock_monitor.sv : presence check of a foreign clock
// ============================================================================

module clock_monitor #(
  parameter int TIMEOUT = 64,      // core cycles without a toggle edge
  parameter int SETTLE  = 16       // toggle edges before the clock is good
) (
  input  logic watched_clk,
  input  logic clk,
  input  logic rst,
  output logic clock_ok
);

  // ==========================================================================
  // Toggle divider in the watched domain
  // ==========================================================================

  // Free-running, so it keeps no reset in a domain whose clock may be absent.
  // Its configuration value of zero is given as an initial value.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divider = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge watched_clk)
    divider <= divider + 3'd1;

  // ==========================================================================
  // Edge detection in the core domain
  // ==========================================================================
  logic toggle_sync;
  logic toggle_last;
  logic edge_seen;

  bit_sync sync_toggle (.clk(clk), .rst(rst), .in(divider[2]), .out(toggle_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) toggle_last <= 1'b0;
    else     toggle_last <= toggle_sync;

  assign edge_seen = toggle_sync ^ toggle_last;

  // ==========================================================================
  // Watchdog and settle count
  // ==========================================================================
  logic [$clog2(TIMEOUT+1)-1:0] idle;
  logic [$clog2(SETTLE+1)-1:0]  edges;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      idle     <= '0;
      edges    <= '0;
      clock_ok <= 1'b0;
    end else if (edge_seen) begin
      idle <= '0;
      if (edges != SETTLE[$bits(edges)-1:0]) edges <= edges + 1'b1;
      else                                  clock_ok <= 1'b1;
    end else if (idle != TIMEOUT[$bits(idle)-1:0]) begin
      idle <= idle + 1'b1;
    end else begin
      edges    <= '0;
      clock_ok <= 1'b0;
    end

endmodule
