// ============================================================================
// ff_prims.sv : behavioural TRELLIS_FF for simulation
// ============================================================================

`timescale 1ps / 1ps

// Only the settings that the RTL instantiates are modelled: the clock
// enable tied high or used, and an asynchronous or synchronous set or reset.
// The parameters are untyped, as in the cell library, because Icarus
// cannot compare string parameters of different lengths.
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter REGSET = "RESET",
  parameter SRMODE = "LSR_OVER_CE"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  input  logic M,
  output logic Q
);

  localparam logic SET_VALUE = (REGSET == "SET");

  logic enable;

  assign enable = (CEMUX == "CE") ? CE : 1'b1;

  /* verilator lint_off PROCASSINIT */
  logic state = SET_VALUE;
  /* verilator lint_on PROCASSINIT */

  if (SRMODE == "ASYNC") begin : asynchronous
    always_ff @(posedge CLK or posedge LSR)
      if (LSR)         state <= SET_VALUE;
      else if (enable) state <= DI;
  end else begin : synchronous
    always_ff @(posedge CLK)
      if (LSR)         state <= SET_VALUE;
      else if (enable) state <= DI;
  end

  assign Q = state;

  // M is the cell's fabric bypass input and is not used by the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = M;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
