// ============================================================================
// link_back.sv : back-channel bundle request and serializer
// ============================================================================

module link_back
  import mdp_pkg::*;
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // bundle handshake
  output logic         bundle_request,
  input  logic         bundle_ack,
  input  link_bundle_t bundle,
  output logic         bundle_held,

  output logic         pin_back
);

  // ==========================================================================
  // Bundle handshake
  // ==========================================================================
  // The acknowledge synchronizer resets to one, so after a reset of this
  // domain a new request waits until the core has seen the old one end, and
  // every bundle taken after the reset was captured after it.
  // The identifier of the held bundle is read only by the testbench, which
  // checks that every bundle sent after a reset is fresh. Synthesis prunes it.
  logic         ack_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  link_bundle_t held;
  /* verilator lint_on UNUSEDSIGNAL */

  link_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (bundle_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bundle_request <= 1'b0;
      bundle_held    <= 1'b0;
    end else if (!bundle_request && !ack_seen) begin
      bundle_request <= 1'b1;
    end else if (bundle_request && ack_seen) begin
      bundle_request <= 1'b0;
      bundle_held    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (bundle_request && ack_seen) held <= bundle;

  // ==========================================================================
  // Message timing, one bit every four cycles
  // ==========================================================================
  logic [1:0] sub;
  logic [7:0] bit_index;
  logic       load;
  logic       bit_end;

  assign bit_end = sub == 2'd3;
  assign load    = bundle_held && bit_end && bit_index == 8'd159;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sub       <= 2'd3;
      bit_index <= 8'd159;
    end else if (bundle_held) begin
      sub <= sub + 2'd1;
      if (bit_end) bit_index <= load ? 8'd0 : bit_index + 8'd1;
    end

  // ==========================================================================
  // Message shift registers and CRC-32C
  // ==========================================================================
  logic [127:0] header_shift;
  logic [95:0]  payload;
  logic [3:0]   crc_count;
  logic [31:0]  crc;
  logic [31:0]  crc_shift;

  always_ff @(posedge clk) begin
    if (load) begin
      header_shift <= {BACK_PREAMBLE, BACK_SYNC, held.kind, held.epoch,
                       held.acknowledged, held.credit};
      payload      <= {held.kind, held.epoch, held.acknowledged, held.credit};
      crc          <= '1;
    end else begin
      if (bit_end && !bit_index[7]) header_shift <= header_shift << 1;
      if (crc_count != 4'd0) begin
        crc     <= crc32c_byte(crc, payload[95:88]);
        payload <= payload << 8;
      end
    end

    if (bit_end && bit_index == 8'd127) crc_shift <= ~crc;
    else if (bit_end && bit_index[7])   crc_shift <= crc_shift << 1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)       crc_count <= '0;
    else if (load) crc_count <= 4'd12;
    else if (crc_count != 4'd0) crc_count <= crc_count - 4'd1;

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst)               pin_back <= 1'b0;
    else if (!bundle_held) pin_back <= 1'b0;
    else                   pin_back <= bit_index[7] ? crc_shift[31] : header_shift[127];

endmodule
