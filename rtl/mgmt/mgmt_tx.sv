// ============================================================================
// mgmt_tx.sv : reply frame buffer and transmit reader
// ============================================================================

module mgmt_tx (
  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        slot_free,         // a reply may be written
  input  logic        write_enable,
  input  logic [8:0]  write_index,       // byte within the reply frame
  input  logic [7:0]  write_data,
  input  logic        commit,            // pulse: the frame of commit_length bytes is complete
  input  logic [8:0]  commit_length,
  output logic [15:0] sent_frames,

  // transmit domain
  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        txc,
  output logic        tx_ctl,
  output logic [3:0]  txd
);

  // ==========================================================================
  // Buffer, four slots of 512 bytes, length kept beside it
  // ==========================================================================
  logic [7:0]  buffer [2048];
  logic [8:0]  lengths [4];
  logic [10:0] read_address;
  logic [7:0]  read_data;
  logic [2:0]  write_slots;
  logic [2:0]  write_slots_gray;
  logic [2:0]  read_slots_gray;
  logic [2:0]  read_slots_gray_meta;
  logic [2:0]  read_slots_gray_sync;
  logic [2:0]  read_slots_sync;
  logic        tx_flush;
  logic        reader_rst;
  logic        frame_end;
  logic        slot_sent;
  logic [2:0]  read_slots_gray_sampled;
  logic [2:0]  write_slots_gray_sampled;
  logic [15:0] sent_gray_sampled;

  always_ff @(posedge core_clk)
    if (write_enable) buffer[{write_slots[1:0], write_index}] <= write_data;

  always_ff @(posedge core_clk)
    if (commit) lengths[write_slots[1:0]] <= commit_length;

  always_ff @(posedge tx_clk)
    read_data <= buffer[read_address];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_slots          <= '0;
      write_slots_gray     <= '0;
      read_slots_gray_meta <= '0;
      read_slots_gray_sync <= '0;
    end else begin
      if (commit) write_slots <= write_slots + 3'd1;
      write_slots_gray     <= write_slots ^ (write_slots >> 1);
      read_slots_gray_meta <= read_slots_gray_sampled;
      read_slots_gray_sync <= read_slots_gray_meta;
    end

  assign read_slots_sync = {read_slots_gray_sync[2],
                            read_slots_gray_sync[2] ^ read_slots_gray_sync[1],
                            read_slots_gray_sync[2] ^ read_slots_gray_sync[1] ^ read_slots_gray_sync[0]};
  assign slot_free = (write_slots - read_slots_sync) < 3'd3;

  // ==========================================================================
  // Transmit reader
  // ==========================================================================
  logic [2:0]  write_slots_gray_meta;
  logic [2:0]  write_slots_gray_sync;
  logic [2:0]  write_slots_sync;
  logic [2:0]  read_slots;
  logic [8:0]  last_index;
  logic [8:0]  index;
  logic        active;
  logic        primed;
  logic        s_valid;
  logic        s_ready;
  logic        s_last;
  logic [15:0] sent_count;
  logic [15:0] sent_gray;

  always_ff @(posedge tx_clk or posedge tx_flush)
    if (tx_flush) begin
      write_slots_gray_meta <= '0;
      write_slots_gray_sync <= '0;
    end else begin
      write_slots_gray_meta <= write_slots_gray_sampled;
      write_slots_gray_sync <= write_slots_gray_meta;
    end

  assign write_slots_sync = {write_slots_gray_sync[2],
                             write_slots_gray_sync[2] ^ write_slots_gray_sync[1],
                             write_slots_gray_sync[2] ^ write_slots_gray_sync[1] ^ write_slots_gray_sync[0]};

  // A transmit reset keeps the read count, so the reply in progress is sent
  // again from its start. Only a core reset, seen here as tx_flush, clears
  // the counts on both sides together.
  reset_sync flush_sync (.clk(tx_clk), .async_reset(core_rst), .sync_reset(tx_flush));

  assign reader_rst = tx_rst || tx_flush;

  // A reply retires on the edge at which the output cells take its last FCS
  // byte, so a transmit reset before that edge cuts the frame and sends it
  // again, and one after it cannot cut it. The retire flag samples the MAC's
  // frame end on that same edge and is cleared only with the counts, so the
  // transmit reset reaches the counts only through a clock edge and they
  // always take a whole step or none.
  always_ff @(posedge tx_clk or posedge tx_flush)
    if (tx_flush) slot_sent <= 1'b0;
    else          slot_sent <= frame_end;

  always_ff @(posedge tx_clk or posedge tx_flush)
    if (tx_flush) begin
      read_slots <= '0;
      sent_count <= '0;
    end else if (slot_sent) begin
      read_slots <= read_slots + 3'd1;
      sent_count <= sent_count + 16'd1;
    end

  // The length array is written a full synchronizer delay before the slot
  // count that publishes it can arrive here, so it is read without a second
  // synchronizer. s_last is a flag kept beside the index, so the length
  // compare stays off the path from the MAC's ready. After the last byte the
  // reader waits for the retire, so the next slot is chosen from the new
  // read count.
  logic waiting;

  always_ff @(posedge tx_clk or posedge reader_rst)
    if (reader_rst) begin
      active     <= 1'b0;
      primed     <= 1'b0;
      waiting    <= 1'b0;
      index      <= '0;
      last_index <= '0;
      s_last     <= 1'b0;
    end else if (waiting) begin
      waiting <= !slot_sent;
    end else if (!active) begin
      if (write_slots_sync != read_slots) begin
        active     <= 1'b1;
        primed     <= 1'b0;
        index      <= '0;
        last_index <= lengths[read_slots[1:0]] - 9'd1;
        s_last     <= 1'b0;
      end
    end else if (!primed) begin
      primed <= 1'b1;
    end else if (s_valid && s_ready) begin
      index  <= index + 9'd1;
      s_last <= index + 9'd1 == last_index;
      if (s_last) begin
        active  <= 1'b0;
        waiting <= 1'b1;
      end
    end

  // The address runs one byte ahead whenever the MAC takes a byte, so the RAM
  // latency is hidden and the MAC sees a byte every cycle.
  assign read_address = {read_slots[1:0], (s_valid && s_ready) ? index + 9'd1 : index};
  assign s_valid = active && primed;

  always_ff @(posedge tx_clk or posedge tx_flush)
    if (tx_flush) begin
      read_slots_gray <= '0;
      sent_gray       <= '0;
    end else begin
      read_slots_gray <= read_slots ^ (read_slots >> 1);
      sent_gray       <= sent_count ^ (sent_count >> 1);
    end

  mac_frame_tx mac (
    .clk(tx_clk), .rst(reader_rst),
    .s_valid(s_valid), .s_ready(s_ready), .s_data(read_data), .s_last(s_last),
    .frame_end(frame_end), .txc(txc), .tx_ctl(tx_ctl), .txd(txd));

  // ==========================================================================
  // Sent frame count to the core
  // ==========================================================================
  logic [15:0] sent_gray_meta;
  logic [15:0] sent_gray_sync;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      sent_gray_meta <= '0;
      sent_gray_sync <= '0;
    end else begin
      sent_gray_meta <= sent_gray_sampled;
      sent_gray_sync <= sent_gray_meta;
    end

  // The count is decoded into a register, so the 16-bit Gray decode stays
  // off the paths that compare it.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) sent_frames <= '0;
    else          sent_frames <= mdp_pkg::gray2bin16(sent_gray_sync);

  // ==========================================================================
  // Synchronizer inputs
  // ==========================================================================
  // Simulation builds with CDC_JITTER take a changing bit late at random
  // here. Synthesis sees plain wires.
`ifdef CDC_JITTER
  cdc_skew #(.WIDTH(3))  read_slots_skew  (.clk(core_clk), .d(read_slots_gray),  .q(read_slots_gray_sampled));
  cdc_skew #(.WIDTH(3))  write_slots_skew (.clk(tx_clk),   .d(write_slots_gray), .q(write_slots_gray_sampled));
  cdc_skew #(.WIDTH(16)) sent_skew        (.clk(core_clk), .d(sent_gray),        .q(sent_gray_sampled));
`else
  assign read_slots_gray_sampled  = read_slots_gray;
  assign write_slots_gray_sampled = write_slots_gray;
  assign sent_gray_sampled        = sent_gray;
`endif

endmodule
