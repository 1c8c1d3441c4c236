// ============================================================================
// reset_sync_copies.sv : reset synchronizer with kept output copies
// ============================================================================

module reset_sync_copies #(
  parameter int STAGES = 3,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              async_reset,
  output logic              sync_reset,
  output logic [COPIES-1:0] sync_copies
);

  // The configuration value is the asserted state, so a domain starts in
  // reset even before its asynchronous request is seen.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) chain <= '1;
    else             chain <= {chain[STAGES-2:0], 1'b0};

  assign sync_reset = chain[STAGES-1];

  // Copies of the last stage, one per distant group of loads. Each is set
  // asynchronously by the request like the stage it copies, so a stopped
  // clock still resets every group. The cell is instantiated so that
  // synthesis keeps every copy rather than merging them.
  for (genvar n = 0; n < COPIES; n++) begin : copy
    (* keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .REGSET ("SET"),
      .SRMODE ("ASYNC")
    ) stage (
      .CLK (clk),
      .LSR (async_reset),
      .CE  (1'b1),
      .DI  (chain[STAGES-2]),
      .M   (1'b0),
      .Q   (sync_copies[n])
    );
  end

endmodule
