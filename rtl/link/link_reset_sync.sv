// ============================================================================
// link_reset_sync.sv : reset synchronizer, synchronous release
// ============================================================================

module link_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst,
  output logic [COPIES-1:0] rst
);

  // The configuration value is the asserted state, so the domain starts in
  // reset even before its asynchronous request is seen.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stages = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_rst)
    if (async_rst) stages <= 2'b11;
    else           stages <= {stages[0], 1'b0};

  assign rst[0] = stages[1];

  // Further copies of the last stage, one per group of loads, set
  // asynchronously like the stage they copy. The cell is instantiated so
  // that synthesis keeps every copy rather than merging them.
  for (genvar n = 1; n < COPIES; n++) begin : copy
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
      .LSR (async_rst),
      .CE  (1'b1),
      .DI  (stages[0]),
      .M   (1'b0),
      .Q   (rst[n])
    );
  end

endmodule
