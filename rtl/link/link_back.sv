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
  logic         ack_synced;
  logic         ack_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  link_bundle_t held;
  /* verilator lint_on UNUSEDSIGNAL */

  link_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (bundle_ack),
    .q   (ack_synced)
  );

  // The synchronizer is placed near the core, where the acknowledge comes
  // from, so one more register is taken beside the handshake. Its gate to
  // the held flag's enable crossed the device on one seed and missed the word
  // clock. The handshake is four-phase, so the extra cycle only delays it.
  always_ff @(posedge clk or posedge rst)
    if (rst) ack_seen <= 1'b1;
    else     ack_seen <= ack_synced;

  logic request_next;
  logic held_next;
  logic holding;

  always_comb begin
    request_next = bundle_request;
    held_next    = holding;
    if (!bundle_request && !ack_seen) begin
      request_next = 1'b1;
    end else if (bundle_request && ack_seen) begin
      request_next = 1'b0;
      held_next    = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bundle_request <= 1'b0;
      holding        <= 1'b0;
    end else begin
      bundle_request <= request_next;
      holding        <= held_next;
    end

  // The flag to the core is a kept copy of holding, so that the route to
  // the core's synchronizer and the message timing that holding enables
  // each have a register of their own.
  (* keep *)
  TRELLIS_FF #(
    .GSR    ("DISABLED"),
    .CEMUX  ("1"),
    .CLKMUX ("CLK"),
    .LSRMUX ("LSR"),
    .REGSET ("RESET"),
    .SRMODE ("ASYNC")
  ) held_copy (
    .CLK (clk),
    .LSR (rst),
    .CE  (1'b1),
    .DI  (held_next),
    .M   (1'b0),
    .Q   (bundle_held)
  );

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
  assign load    = holding && bit_end && bit_index == 8'd159;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sub       <= 2'd3;
      bit_index <= 8'd159;
    end else if (holding) begin
      sub <= sub + 2'd1;
      if (bit_end) bit_index <= load ? 8'd0 : bit_index + 8'd1;
    end

  // ==========================================================================
  // Control register
  // ==========================================================================
  // The shift controls fan out to about 260 flip-flops, so they are
  // registered here and the whole message path runs one cycle behind the
  // bit timing above. The pin shows the same waveform one cycle later, and
  // stays low until the first message is loaded, so it never shows the
  // shift registers before they hold a message.
  logic       load_q;
  logic [1:0] load_copies;
  logic       header_enable_q;
  logic       crc_step_q;
  logic       crc_select_q;
  logic       held_q;
  logic       sending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_q          <= 1'b0;
      header_enable_q <= 1'b0;
      crc_step_q      <= 1'b0;
      crc_select_q    <= 1'b0;
      held_q          <= 1'b0;
      sending         <= 1'b0;
    end else begin
      load_q          <= load;
      header_enable_q <= load || (bit_end && !bit_index[7]);
      crc_step_q      <= bit_end && bit_index[7];
      crc_select_q    <= bit_index[7];
      held_q          <= holding;
      if (load_q) sending <= 1'b1;
    end

  // The payload bits with the CRC (copy 0) and the header shift register
  // (copy 1) take kept copies of load_q, so that synthesis does not merge
  // them back and no copy drives more than 128 flip-flops.
  for (genvar c = 0; c < 2; c++) begin : load_copy
    (* keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .REGSET ("RESET"),
      .SRMODE ("ASYNC")
    ) stage (
      .CLK (clk),
      .LSR (rst),
      .CE  (1'b1),
      .DI  (load),
      .M   (1'b0),
      .Q   (load_copies[c])
    );
  end

  // ==========================================================================
  // Message shift registers and CRC-32C
  // ==========================================================================
  logic [127:0] header_shift;
  logic [95:0]  payload;
  logic [95:0]  payload_bits;
  logic [6:0]   crc_count;
  logic         crc_capture;
  logic [31:0]  crc;
  logic         crc_feedback;
  logic [31:0]  crc_shift;

  // The CRC is taken one bit a cycle, least significant bit of each byte
  // first as the reflected CRC-32C takes it, so its step is one LUT level.
  // The CRC and the payload bits run with no enable, and the CRC is copied
  // to its shift register in the cycle after its 96th step, because an
  // enable fanned out to 128 flip-flops routed at 10 ns in the full image.
  // The copy is made long before the CRC field is sent at bit 128.
  assign payload = {held.kind, held.epoch, held.acknowledged, held.credit};

  function automatic logic [95:0] reflect_bytes(input logic [95:0] value);
    for (int k = 0; k < 12; k++)
      for (int j = 0; j < 8; j++)
        reflect_bytes[8*k + j] = value[8*k + 7 - j];
  endfunction

  assign crc_feedback = crc[0] ^ payload_bits[95];

  // The header's enable comes straight from a register, with the load
  // folded in, because a gate between the two controls and the 128 enables
  // was placed across the device and missed the word clock on one seed.
  always_ff @(posedge clk)
    if (header_enable_q)
      header_shift <= load_copies[1] ? {BACK_PREAMBLE, BACK_SYNC, payload} : header_shift << 1;

  always_ff @(posedge clk) begin
    if (load_copies[0]) begin
      payload_bits <= reflect_bytes(payload);
      crc          <= '1;
    end else begin
      payload_bits <= payload_bits << 1;
      crc          <= (crc >> 1) ^ (crc_feedback ? 32'h82F6_3B78 : 32'h0);
    end

    if (crc_capture)     crc_shift <= ~crc;
    else if (crc_step_q) crc_shift <= crc_shift << 1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_count   <= '0;
      crc_capture <= 1'b0;
    end else begin
      crc_capture <= (crc_count == 7'd1);
      if (load_q)                 crc_count <= 7'd96;
      else if (crc_count != 7'd0) crc_count <= crc_count - 7'd1;
    end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst)                      pin_back <= 1'b0;
    else if (!held_q || !sending) pin_back <= 1'b0;
    else                          pin_back <= crc_select_q ? crc_shift[31] : header_shift[127];

endmodule
