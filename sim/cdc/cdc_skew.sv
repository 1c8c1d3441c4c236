// ============================================================================
// cdc_skew.sv : late-bit model for crossing synchronizers
// ============================================================================

// Simulation only, instantiated under CDC_JITTER. Every bit that changed
// since the last destination edge is taken late at random, so a multi-bit
// change can be captured as a mix of old and new bits. After a stop, start
// or glitch of the destination clock the first edge mixes every bit that
// changed meanwhile, because a runt edge can do that in a device.

module cdc_skew #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] d_last = '0;
  logic [WIDTH-1:0] late   = '0;

  always_ff @(posedge clk) begin
    d_last <= d;
    for (int i = 0; i < WIDTH; i++) late[i] <= 1'($urandom);
  end

  assign q = d ^ ((d ^ d_last) & late);

endmodule
