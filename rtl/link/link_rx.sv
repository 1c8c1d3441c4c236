// ============================================================================
// link_rx.sv : link receiver, one engine link
// ============================================================================

module link_rx
  import mdp_pkg::*;
  import link_pkg::*;
#(
  // CHANNEL keeps the common receiver interface and selects nothing here.
  /* verilator lint_off UNUSEDPARAM */
  parameter int CHANNEL = 0,
  /* verilator lint_on UNUSEDPARAM */
  // The second link of a side reaches its bank's edge clock 1 through the
  // edge-clock bridge, because the placer gives each bank's first edge clock
  // index 0 and the two left links must use different CLKDIVF cells.
  parameter bit BRIDGE = 1'b0
) (
  input  logic         pin_clk,
  input  logic [3:0]   pin_data,
  output logic         pin_back,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         chan_rst,
  input  logic         link_reset_req,
  input  logic         link_clock_ok,
  output logic         word_clk,
  output logic         rec_valid,
  input  logic         rec_ready,
  output record_t      rec,
  output link_status_t status
);

  // ==========================================================================
  // Clocks and input gearing
  // ==========================================================================
  logic            edge_clk;
  logic            edge_in;
  logic [15:0]     lane_bits;
  logic [3:0]      lane_delayed;

  if (BRIDGE) begin : bridged
    ECLKBRIDGECS edge_bridge (
      .CLK0   (pin_clk),
      .CLK1   (pin_clk),
      .SEL    (1'b0),
      .ECSOUT (edge_in)
    );
  end else begin : direct
    assign edge_in = pin_clk;
  end

  ECLKSYNCB edge_sync (
    .ECLKI (edge_in),
    .STOP  (1'b0),
    .ECLKO (edge_clk)
  );

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI    (edge_clk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (word_clk)
  );

  // The input delay matches the edge clock's insertion delay, so the data
  // stays centred on the forwarded clock at the capture flops.
  for (genvar lane = 0; lane < 4; lane++) begin : gearing
    DELAYG #(.DEL_MODE(BRIDGE ? "ECLKBRIDGE_CENTERED" : "ECLK_CENTERED")) lane_delay (
      .A (pin_data[lane]),
      .Z (lane_delayed[lane])
    );

    IDDRX2F lane_ddr (
      .D       (lane_delayed[lane]),
      .SCLK    (word_clk),
      .ECLK    (edge_clk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[4*lane + 3]),
      .Q1      (lane_bits[4*lane + 2]),
      .Q2      (lane_bits[4*lane + 1]),
      .Q3      (lane_bits[4*lane])
    );
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The word-domain reset keeps the FIFO write count, which only a channel
  // or core reset clears, together with the read count.
  logic chan_reset;
  logic word_rst;
  logic back_rst;
  logic word_fifo_rst;

  assign chan_reset = core_rst | chan_rst;

  // the back channel sits at its output pin, apart from the receive path
  link_reset_sync #(.COPIES(2)) word_reset_sync (
    .clk       (word_clk),
    .async_rst (link_reset_req | chan_reset),
    .rst       ({back_rst, word_rst})
  );

  link_reset_sync word_fifo_reset_sync (
    .clk       (word_clk),
    .async_rst (chan_reset),
    .rst       (word_fifo_rst)
  );

  // ==========================================================================
  // Word domain
  // ==========================================================================
  logic        restart;
  logic        alternate;
  logic        paired;
  logic [31:0] word;
  logic        word_valid;
  logic        word_is_training;
  logic [15:0] half_late;
  logic        fifo_write;
  logic [9:0]  fifo_write_address;
  logic [35:0] fifo_write_data;
  logic [7:0]  write_count_gray;
  logic [7:0]  read_count_gray;
  logic        word_trained;

  link_deskew deskew (
    .clk              (word_clk),
    .rst              (word_rst),
    .lane_bits        (lane_bits),
    .restart          (restart),
    .alternate        (alternate),
    .paired           (paired),
    .word             (word),
    .word_valid       (word_valid),
    .word_is_training (word_is_training),
    .half_late        (half_late)
  );

  link_frame frame (
    .clk              (word_clk),
    .rst              (word_rst),
    .fifo_rst         (word_fifo_rst),
    .restart          (restart),
    .alternate        (alternate),
    .paired           (paired),
    .word             (word),
    .word_valid       (word_valid),
    .word_is_training (word_is_training),
    .half_late        (half_late),
    .fifo_write       (fifo_write),
    .fifo_address     (fifo_write_address),
    .fifo_data        (fifo_write_data),
    .write_count_gray (write_count_gray),
    .read_count_gray  (read_count_gray),
    .trained          (word_trained)
  );

  // ==========================================================================
  // Back channel
  // ==========================================================================
  logic         bundle_request;
  logic         bundle_ack;
  link_bundle_t bundle;
  logic         bundle_held;

  link_back back (
    .clk            (word_clk),
    .rst            (back_rst),
    .bundle_request (bundle_request),
    .bundle_ack     (bundle_ack),
    .bundle         (bundle),
    .bundle_held    (bundle_held),
    .pin_back       (pin_back)
  );

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  logic [9:0]  fifo_read_address;
  logic [35:0] fifo_read_data;

  link_fifo_ram fifo (
    .write_clk     (word_clk),
    .write_enable  (fifo_write),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================
  link_core core (
    .clk              (core_clk),
    .rst              (chan_reset),
    .epoch_rst        (core_rst),
    .link_clock_ok    (link_clock_ok),
    .write_count_gray (write_count_gray),
    .read_count_gray  (read_count_gray),
    .bundle_request   (bundle_request),
    .bundle_ack       (bundle_ack),
    .bundle           (bundle),
    .bundle_held      (bundle_held),
    .word_trained     (word_trained),
    .fifo_address     (fifo_read_address),
    .fifo_data        (fifo_read_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec              (rec),
    .status           (status)
  );

endmodule
