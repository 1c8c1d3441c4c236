// ============================================================================
// link_rx_timing.sv : registered harness for receiver place and route
// ============================================================================

module link_rx_timing
  import mdp_pkg::*;
(
  input  logic       pin_clk,
  input  logic [3:0] pin_data,
  output logic       pin_back,
  input  logic       core_clk,
  input  logic [4:0] control,
  output logic       digest
);

  // ==========================================================================
  // Registered control inputs
  // ==========================================================================
  logic [4:0] control_q;

  always_ff @(posedge core_clk) control_q <= control;

  // ==========================================================================
  // Receiver
  // ==========================================================================
  logic         word_clk;
  logic         rec_valid;
  record_t      rec;
  link_status_t status;

  link_rx #(.CHANNEL(0)) receiver (
    .pin_clk        (pin_clk),
    .pin_data       (pin_data),
    .pin_back       (pin_back),
    .core_clk       (core_clk),
    .core_rst       (control_q[0]),
    .chan_rst       (control_q[1]),
    .link_reset_req (control_q[2]),
    .link_clock_ok  (control_q[3]),
    .word_clk       (word_clk),
    .rec_valid      (rec_valid),
    .rec_ready      (control_q[4]),
    .rec            (rec),
    .status         (status)
  );

  // ==========================================================================
  // Signature of every core-side output
  // ==========================================================================
  // A rotating signature keeps every output bit live with one LUT level.
  localparam int WIDTH = 1 + $bits(record_t) + $bits(link_status_t);

  logic [WIDTH-1:0] observed;
  logic [WIDTH-1:0] signature;

  always_ff @(posedge core_clk) begin
    observed  <= {rec_valid, rec, status};
    signature <= {signature[WIDTH-2:0], signature[WIDTH-1]} ^ observed;
    digest    <= signature[WIDTH-1];
  end

endmodule
