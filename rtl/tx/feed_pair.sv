// ============================================================================
// feed_pair.sv : packer, feed buffer and A/B transmit pair
// ============================================================================

module feed_pair #(
  parameter int PAIR            = 0,
  parameter int ROUTE_STAGES    = 1,
  parameter int RESTART_COPIES  = tx_pkg::RESTART_COPIES,
  parameter bit DISCARD         = 1'b0,
  // set where chan_rst is asserted whenever core_rst is and released no
  // earlier, so that the flush reset is chan_rst with no gate
  parameter bit CHAN_HOLDS_CORE = 1'b0
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               chan_rst,
  input  logic               power_rst,

  // discard on a transmit reset, core domain
  output logic               discard_request,
  input  logic               entry_hold,
  output logic               mark_owed,

  // entry stream
  input  logic               ent_valid,
  output logic               ent_ready,
  input  logic [63:0]        ent_data,
  input  logic [3:0]         ent_bytes,
  input  logic               ent_last,
  input  logic               ent_close,
  input  logic [6:0]         ent_tid,

  // port registers, A and B
  input  mdp_pkg::port_cfg_t cfg_a,
  input  mdp_pkg::port_cfg_t cfg_b,

  // transmit domain and pins, index 0 is A; reset copies for the reader,
  // MAC A and MAC B
  input  logic               tx_clk,
  input  logic [2:0]         tx_rst,
  output logic [1:0]         txc,
  output logic [1:0]         tx_ctl,
  output logic [7:0]         txd,

  // counters, core domain
  output logic [31:0]        cnt_datagrams,
  output logic [31:0]        cnt_frames_a,
  output logic [31:0]        cnt_frames_b
);

  import tx_pkg::*;

  // ==========================================================================
  // Packer, core domain
  // ==========================================================================
  logic                       flush_rst;
  logic                       buffer_write;
  logic [10:0]                buffer_write_address;
  logic [31:0]                buffer_write_data;
  logic [2:0]                 descriptor_index;
  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic [3:0]                 write_gray;
  logic [3:0]                 retire_gray;
  logic                       flush_request;
  logic                       flush_acknowledge;
  logic                       copies_owed;

  // read only in a pair built with the discard
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       run_retire;
  /* verilator lint_on UNUSEDSIGNAL */

  // A discard holds the packer and skid in their flush reset, as a channel
  // reset does, until the reader has seen the flush request.
  assign flush_rst = (CHAN_HOLDS_CORE ? 1'b0 : core_rst) | chan_rst | discard_request;

  // ==========================================================================
  // Entry skid buffer
  // ==========================================================================
  // The encoder sits at its validator's block RAM row and the packer at the
  // feed buffer, so the entry stream crosses between flip-flops only.
  localparam int ENTRY_BITS = 64 + 4 + 1 + 1 + 7;

  logic        packer_valid;
  logic        packer_ready;
  logic        packer_open;
  logic [63:0] packer_data;
  logic [3:0]  packer_bytes;
  logic        packer_last;
  logic        packer_close;
  logic [6:0]  packer_tid;

  entry_skid #(.WIDTH(ENTRY_BITS), .COPIES(RESTART_COPIES), .LAST_BIT(8), .CLOSE_BIT(7)) skid (
    .clk         (core_clk),
    .rst         (flush_rst),
    .power_rst   (power_rst),
    .enable      (packer_open && !entry_hold),
    .in_valid    (ent_valid),
    .in_ready    (ent_ready),
    .in_data     ({ent_data, ent_bytes, ent_last, ent_close, ent_tid}),
    .out_valid   (packer_valid),
    .out_ready   (packer_ready),
    .out_data    ({packer_data, packer_bytes, packer_last, packer_close, packer_tid}),
    .copies_owed (copies_owed)
  );

  feed_packer packer (
    .clk               (core_clk),
    .rst               (flush_rst),
    .power_rst         (power_rst),
    .ent_valid         (packer_valid),
    .ent_ready         (packer_ready),
    .ent_open          (packer_open),
    .ent_data          (packer_data),
    .ent_bytes         (packer_bytes),
    .ent_last          (packer_last),
    .ent_close         (packer_close),
    .ent_tid           (packer_tid),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_write_address),
    .buffer_data       (buffer_write_data),
    .descriptor_index  (descriptor_index),
    .descriptor        (descriptor),
    .write_gray        (write_gray),
    .retire_gray       (retire_gray),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge),
    .run_retire        (run_retire)
  );

  // ==========================================================================
  // Restart mark owed
  // ==========================================================================
  // The first datagram that retires outside a flush after a core reset is
  // pair 3's restart mark, and such a retire means that its frames left
  // whole or that both ports were disabled. Until then a discard may have
  // taken the mark, so it is owed, as it is while power-up copies are still
  // to be taken.
  logic mark_unretired;

  if (DISCARD) begin : g_mark
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)        mark_unretired <= 1'b1;
      else if (run_retire) mark_unretired <= 1'b0;
  end else begin : g_no_mark
    assign mark_unretired = 1'b0;
  end

  assign mark_owed = copies_owed || mark_unretired;

  // ==========================================================================
  // Feed buffer
  // ==========================================================================
  logic [10:0] buffer_read_address;
  logic [31:0] buffer_read_data;

  feed_buffer buffer (
    .write_clk     (core_clk),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (tx_clk),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // ==========================================================================
  // Reader, transmit domain
  // ==========================================================================
  logic        ready_a;
  logic        ready_b;
  logic        active_a;
  logic        active_b;
  logic [10:0] frame_length;
  logic [15:0] frame_sum;
  phase_t      stream_phase;
  logic [5:0]  stream_index;
  logic [7:0]  stream_payload;
  logic [31:0] tx_datagrams;
  logic [31:0] tx_frames_a;
  logic [31:0] tx_frames_b;

  // constant in a pair built without the discard
  /* verilator lint_off UNUSEDSIGNAL */
  logic discard_pending;
  /* verilator lint_on UNUSEDSIGNAL */

  feed_reader #(.ROUTE_STAGES(ROUTE_STAGES), .DISCARD(DISCARD)) reader (
    .clk               (tx_clk),
    .rst               (tx_rst[0]),
    .descriptor_index  (descriptor_index),
    .descriptor        (descriptor),
    .write_gray        (write_gray),
    .retire_gray       (retire_gray),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge),
    .discard_pending   (discard_pending),
    .buffer_address    (buffer_read_address),
    .buffer_data       (buffer_read_data),
    .ready_a           (ready_a),
    .ready_b           (ready_b),
    .active_a          (active_a),
    .active_b          (active_b),
    .frame_length      (frame_length),
    .frame_sum         (frame_sum),
    .stream_phase      (stream_phase),
    .stream_index      (stream_index),
    .stream_payload    (stream_payload),
    .datagrams         (tx_datagrams),
    .frames_a          (tx_frames_a),
    .frames_b          (tx_frames_b)
  );

  // discard request into the core domain
  if (DISCARD) begin : g_discard
    tx_sync #(.WIDTH(1)) discard_synchronizer (
      .clk(core_clk), .in(discard_pending), .out(discard_request));
  end else begin : g_no_discard
    assign discard_request = 1'b0;
  end

  // ==========================================================================
  // MACs
  // ==========================================================================
  feed_mac #(.ROUTE_STAGES(ROUTE_STAGES)) mac_a (
    .clk            (tx_clk),
    .rst            (tx_rst[1]),
    .cfg            (cfg_a),
    .ready          (ready_a),
    .active         (active_a),
    .frame_length   (frame_length),
    .frame_sum      (frame_sum),
    .stream_phase   (stream_phase),
    .stream_index   (stream_index),
    .stream_payload (stream_payload),
    .txc            (txc[0]),
    .tx_ctl         (tx_ctl[0]),
    .txd            (txd[3:0])
  );

  feed_mac #(.ROUTE_STAGES(ROUTE_STAGES)) mac_b (
    .clk            (tx_clk),
    .rst            (tx_rst[2]),
    .cfg            (cfg_b),
    .ready          (ready_b),
    .active         (active_b),
    .frame_length   (frame_length),
    .frame_sum      (frame_sum),
    .stream_phase   (stream_phase),
    .stream_index   (stream_index),
    .stream_payload (stream_payload),
    .txc            (txc[1]),
    .tx_ctl         (tx_ctl[1]),
    .txd            (txd[7:4])
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  count_snapshot #(.WIDTH(96)) counters (
    .tx_clk     (tx_clk),
    .tx_count   ({tx_datagrams, tx_frames_a, tx_frames_b}),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_count ({cnt_datagrams, cnt_frames_a, cnt_frames_b})
  );

  // ==========================================================================
  // Parameter checks
  // ==========================================================================

  // the frame must retire inside the inter-frame gap
  if (ROUTE_STAGES < 1 || ROUTE_STAGES > 5) begin : g_route_check
    $error("feed_pair %0d: ROUTE_STAGES must be 1 to 5", PAIR);
  end

endmodule
