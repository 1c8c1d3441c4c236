// ============================================================================
// link_reset_sync.sv : reset synchronizer, synchronous release
// ============================================================================

module link_reset_sync (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or posedge async_rst)
    if (async_rst) stages <= 2'b11;
    else           stages <= {stages[0], 1'b0};

  assign rst = stages[1];

endmodule
