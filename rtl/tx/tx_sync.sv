// ============================================================================
// tx_sync.sv : two-flop synchronizer without reset
// ============================================================================

// The flops have no reset and take their value from the configuration.
// A domain reset must never move a crossing pointer or a handshake level,
// because the far side would read the jump as real traffic.

module tx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [WIDTH-1:0] meta = '0;
  logic [WIDTH-1:0]            hold = '0;
  /* verilator lint_on PROCASSINIT */

  logic [WIDTH-1:0] sampled;

`ifdef CDC_JITTER
  cdc_skew #(.WIDTH(WIDTH)) skew (.clk(clk), .d(in), .q(sampled));
`else
  assign sampled = in;
`endif

  always_ff @(posedge clk) begin
    meta <= sampled;
    hold <= meta;
  end

  assign out = hold;

endmodule
