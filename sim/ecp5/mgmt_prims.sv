// ============================================================================
// mgmt_prims.sv : behavioural IDDRX1F and DELAYG for simulation
// ============================================================================

`timescale 1ps / 1ps

module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  // Q0 is the bit taken on a rising edge and Q1 the bit on the falling edge
  // after it, both presented on the next rising edge.
  always @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule

module DELAYG #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule
