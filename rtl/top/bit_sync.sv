// ============================================================================
// bit_sync.sv : two-flop synchronizer for a level signal
// ============================================================================

module bit_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  (* keep *) logic meta;
  logic            sampled;

`ifdef CDC_JITTER
  cdc_skew #(.WIDTH(1)) skew (.clk(clk), .d(in), .q(sampled));
`else
  assign sampled = in;
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= sampled;
      out  <= meta;
    end

endmodule
