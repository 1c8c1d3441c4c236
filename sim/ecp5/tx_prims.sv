// ============================================================================
// tx_prims.sv : behavioural ODDRX1F for simulation
// ============================================================================

`timescale 1ps / 1ps

// The file holds Lattice primitives, so its module names follow the library
// rather than the file name. GSR is accepted for port compatibility only.
// The registers start at zero as the configured device does.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */

// D0 and D1 are captured on the rising edge of SCLK. Q carries D0 while SCLK
// is high and D1 while it is low, so a 1/0 pair forwards the clock in phase.

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data = 1'b0;
  logic fall_data = 1'b0;
  logic fall_hold = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_hold <= 1'b0;
    else     fall_hold <= fall_data;

  assign Q = SCLK ? rise_data : fall_hold;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
