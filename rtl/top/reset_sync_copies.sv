// ============================================================================
// reset_sync_copies.sv : reset synchronizer with kept output copies
// ============================================================================

module reset_sync_copies #(
  parameter int STAGES          = 3,
  parameter int COPIES          = 2,
  parameter bit SEPARATE_CHAINS = 1'b0
) (
  input  logic              clk,
  input  logic              async_reset,
  output logic              sync_reset,
  output logic [COPIES-1:0] sync_copies
);

  localparam int COPY_STAGES = SEPARATE_CHAINS ? STAGES : 1;

  // The configuration value is the asserted state, so a domain starts in
  // reset even before its asynchronous request is seen.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) chain <= '1;
    else             chain <= {chain[STAGES-2:0], 1'b0};

  assign sync_reset = chain[STAGES-1];

  // Copies, one per distant group of loads, each set asynchronously by the
  // request like the chain, so a stopped clock still resets every group. A
  // copy is either a last stage fed from the chain's second stage, or, with
  // SEPARATE_CHAINS, a chain of its own. A copy fed from the chain is placed
  // beside the synchronizer, far from its loads, so the core and channel
  // resets take separate chains. Those release on the same edge as the
  // chain only because their request is launched by a flop of the same
  // clock; chains of an asynchronous request could each release on another
  // edge. The cells are instantiated so that synthesis keeps every copy
  // rather than merging them.
  for (genvar n = 0; n < COPIES; n++) begin : copy
    logic [COPY_STAGES-1:0] stages;
    logic [COPY_STAGES-1:0] inputs;

    if (SEPARATE_CHAINS) begin : separate
      assign inputs = {stages[COPY_STAGES-2:0], 1'b0};
    end else begin : shared
      assign inputs = chain[STAGES-2];
    end

    for (genvar k = 0; k < COPY_STAGES; k++) begin : stage
      (* keep *)
      TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("1"),
        .CLKMUX ("CLK"),
        .LSRMUX ("LSR"),
        .REGSET ("SET"),
        .SRMODE ("ASYNC")
      ) flop (
        .CLK (clk),
        .LSR (async_reset),
        .CE  (1'b1),
        .DI  (inputs[k]),
        .M   (1'b0),
        .Q   (stages[k])
      );
    end

    assign sync_copies[n] = stages[COPY_STAGES-1];
  end

endmodule
