// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_reset,
  output logic sync_reset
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

endmodule
