// ============================================================================
// clock_prims.sv : behavioural EHXPLLL and DCCA for simulation
// ============================================================================

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter string CLKOP_ENABLE    = "ENABLED",
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED",
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string DPHASE_SOURCE   = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    LOCK_CYCLES     = 64
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic RST,
  input  logic STDBY,
  input  logic PHASESEL0,
  input  logic PHASESEL1,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic PLLWAKESYNC,
  input  logic ENCLKOP,
  output logic CLKOP,
  output logic LOCK
);

  // ==========================================================================
  // Reference period measurement
  // ==========================================================================
  realtime last_edge;
  realtime ref_period;
  int      ref_edges;

  initial begin
    last_edge  = 0;
    ref_period = 0;
    ref_edges  = 0;
  end

  always @(posedge CLKI) begin
    if (last_edge != 0) ref_period = $realtime - last_edge;
    last_edge = $realtime;
    if (ref_edges < 1000000) ref_edges++;
  end

  // ==========================================================================
  // Output clock, feedback from CLKOP
  // ==========================================================================
  initial begin
    CLKOP = 1'b0;
    LOCK  = 1'b0;
    wait (ref_edges >= 2);
    forever begin
      #(ref_period * CLKI_DIV / CLKFB_DIV / 2.0);
      CLKOP = ~CLKOP;
    end
  end

  int out_edges = 0;

  always @(posedge CLKOP) begin
    if (out_edges < LOCK_CYCLES) out_edges <= out_edges + 1;
    LOCK <= (out_edges >= LOCK_CYCLES - 1) && !RST;
  end


endmodule

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
