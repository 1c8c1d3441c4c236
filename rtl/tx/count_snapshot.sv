// ============================================================================
// count_snapshot.sv : counter copy from tx_clk to core_clk
// ============================================================================

module count_snapshot #(
  parameter int WIDTH = 96
) (
  input  logic             tx_clk,
  input  logic [WIDTH-1:0] tx_count,

  input  logic             core_clk,
  input  logic             core_rst,
  output logic [WIDTH-1:0] core_count
);

  // The handshake has no reset on either side. A reset of one domain alone
  // could otherwise complete a handshake while the hold register changes.
  // The hold register changes only in the cycle the acknowledge toggles, and
  // the core copies it only after seeing that toggle, two flops later.
  /* verilator lint_off PROCASSINIT */
  logic             request     = 1'b0;
  logic             acknowledge = 1'b0;
  logic [WIDTH-1:0] hold        = '0;
  /* verilator lint_on PROCASSINIT */

  logic request_sync;
  logic acknowledge_sync;

  tx_sync #(.WIDTH(1)) request_synchronizer     (.clk(tx_clk),   .in(request),     .out(request_sync));
  tx_sync #(.WIDTH(1)) acknowledge_synchronizer (.clk(core_clk), .in(acknowledge), .out(acknowledge_sync));

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  always_ff @(posedge tx_clk)
    if (request_sync != acknowledge) begin
      hold        <= tx_count;
      acknowledge <= request_sync;
    end

  // ==========================================================================
  // Core side
  // ==========================================================================
  always_ff @(posedge core_clk)
    if (acknowledge_sync == request) request <= ~request;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)                         core_count <= '0;
    else if (acknowledge_sync == request) core_count <= hold;

endmodule
