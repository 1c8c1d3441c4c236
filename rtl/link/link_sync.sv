// ============================================================================
// link_sync.sv : two-flop synchronizer
// ============================================================================

module link_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

`ifdef LINK_CDC_JITTER
  // Simulation only. A bit that changed since the last edge is taken late at
  // random, as routing skew between the bits of a bus can do in hardware.
  // After a stop, start or glitch of this clock the first edge mixes every
  // bit that changed meanwhile, because a runt edge can do that in a device.
  logic [WIDTH-1:0] d_last;
  logic [31:0]      coin;

  always_ff @(posedge clk) begin
    d_last <= d;
    coin   <= $urandom;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d ^ ((d ^ d_last) & coin[WIDTH-1:0]);
      q    <= meta;
    end
`else
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
`endif

endmodule
