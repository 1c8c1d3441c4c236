// ============================================================================
// link_reset_sync.sv : reset synchronizer, synchronous release
// ============================================================================

module link_reset_sync (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  // The configuration value is the asserted state, so the domain starts in
  // reset even before its asynchronous request is seen.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stages = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_rst)
    if (async_rst) stages <= 2'b11;
    else           stages <= {stages[0], 1'b0};

  assign rst = stages[1];

endmodule
