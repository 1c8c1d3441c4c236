// ============================================================================
// ooc_oddr.sv : fabric stand-in for ODDRX1F in out-of-context runs
// ============================================================================

// Out of context there are no I/O cells, so each ODDRX1F becomes two fabric
// flops. The paths into D0 and D1 are timed as in the full image.

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data;
  logic fall_data;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  assign Q = rise_data ^ fall_data;

endmodule
