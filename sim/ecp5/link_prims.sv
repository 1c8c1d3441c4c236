// ============================================================================
// link_prims.sv : behavioural ECP5 link input primitives
// ============================================================================

`timescale 1ps / 1ps

// ============================================================================
// ECLKSYNCB
// ============================================================================
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  assign ECLKO = ECLKI & ~STOP;

endmodule

// ============================================================================
// CLKDIVF, divide by 2 only
// ============================================================================
// Global set and reset is not modelled.
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s not modelled", DIV);
    CDIVX = 1'b0;
  end

  // ALIGNWD held high swallows one edge clock cycle
  always @(posedge CLKI or posedge RST)
    if (RST)           CDIVX <= 1'b0;
    else if (!ALIGNWD) CDIVX <= ~CDIVX;

endmodule

// ============================================================================
// IDDRX2F, Q0 is the first bit received
// ============================================================================
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  logic [3:0] shift;

  initial begin
    shift            = 4'd0;
    {Q0, Q1, Q2, Q3} = 4'd0;
  end

  // both edges of the edge clock, newest bit in bit 0
  always @(posedge ECLK or negedge ECLK)
    shift <= {shift[2:0], D};

  // ALIGNWD is not modelled: word alignment is done in fabric
  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'd0;
    else     {Q0, Q1, Q2, Q3} <= shift;

  wire unused_align = ALIGNWD;

endmodule

/* verilator lint_on UNUSEDPARAM */

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
