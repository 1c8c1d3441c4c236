// ============================================================================
// mgmt_rx.sv : management MAC receive into a frame buffer
// ============================================================================

module mgmt_rx (
  // receive domain
  input  logic        rx_clk,
  input  logic        rx_rst,            // drops the frame in progress
  input  logic        rx_flush,          // core reset seen here, clears the counts
  input  logic        data_valid,
  input  logic        data_error,
  input  logic [7:0]  data,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        frame_ready,       // a committed frame is waiting
  output logic [8:0]  frame_length,      // bytes without FCS
  input  logic [8:0]  read_index,        // byte within the frame
  output logic [7:0]  read_data,         // one cycle after read_index
  input  logic        frame_release,     // pulse: the frame is consumed
  output logic [15:0] dropped_frames     // bad FCS, error or overflow
);

  import mdp_pkg::*;

  localparam int SLOT_BYTES = 512;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // ==========================================================================
  // Frame buffer, four slots of 512 bytes
  // ==========================================================================
  logic [7:0]  buffer [4*SLOT_BYTES];
  logic        write_enable;
  logic [10:0] write_address;
  logic [7:0]  write_data;
  logic [10:0] read_address;

  always_ff @(posedge rx_clk)
    if (write_enable) buffer[write_address] <= write_data;

  always_ff @(posedge core_clk)
    read_data <= buffer[read_address];

  // ==========================================================================
  // Receive framing
  // ==========================================================================
  typedef enum logic [2:0] {HUNT, PREAMBLE, BODY, LENGTH_HIGH, LENGTH_LOW, DISCARD} rx_state_t;

  rx_state_t  state;
  logic [9:0] count;
  logic [31:0] crc;
  logic [2:0] write_slots;        // binary slot count, one step per frame
  logic [2:0] write_slots_gray;
  logic [2:0] read_slots_gray;
  logic [2:0] read_slots_sync;    // binary, from the core
  logic [2:0] read_slots_gray_meta;
  logic [2:0] read_slots_gray_sync;
  logic       slot_free;
  logic [15:0] drop_count;
  logic [15:0] drop_gray;
  logic [8:0]  body_length;
  logic [2:0]  read_slots_gray_sampled;
  logic [2:0]  write_slots_gray_sampled;
  logic [15:0] drop_gray_sampled;

  // The receive clock can stop or glitch while the core releases several
  // frames, and a runt first edge can then mix the old and new Gray codes
  // into a count ahead of the core. A new read count is therefore taken only
  // when two successive synchronized samples agree, which only ever shows an
  // older count.
  logic [2:0] read_slots_gray_sample;
  logic [2:0] read_slots_gray_agreed;

  always_ff @(posedge rx_clk or posedge rx_flush)
    if (rx_flush) begin
      read_slots_gray_meta   <= '0;
      read_slots_gray_sync   <= '0;
      read_slots_gray_sample <= '0;
      read_slots_gray_agreed <= '0;
    end else begin
      read_slots_gray_meta   <= read_slots_gray_sampled;
      read_slots_gray_sync   <= read_slots_gray_meta;
      read_slots_gray_sample <= read_slots_gray_sync;
      if (read_slots_gray_sync == read_slots_gray_sample)
        read_slots_gray_agreed <= read_slots_gray_sync;
    end

  assign read_slots_sync = {read_slots_gray_agreed[2],
                            read_slots_gray_agreed[2] ^ read_slots_gray_agreed[1],
                            read_slots_gray_agreed[2] ^ read_slots_gray_agreed[1] ^ read_slots_gray_agreed[0]};
  assign slot_free = (write_slots - read_slots_sync) != 3'd4;
  assign body_length = count[8:0] - 9'd4;

  // The slot and drop counts are cleared only together with the core side,
  // so a receive reset alone never moves one side of the crossing. They step
  // from flags that only the flush clears, so a receive reset reaches them
  // only through a clock edge and they take a whole step or none. A core
  // reset also ends the frame being received, so that no frame is committed
  // into a slot that the flush has already handed back.
  logic slot_commit;
  logic frame_drop;
  logic commit_step;
  logic drop_step;
  logic framing_rst;

  assign framing_rst = rx_rst || rx_flush;

  always_ff @(posedge rx_clk or posedge rx_flush)
    if (rx_flush) begin
      commit_step <= 1'b0;
      drop_step   <= 1'b0;
      write_slots <= '0;
      drop_count  <= '0;
    end else begin
      commit_step <= slot_commit;
      drop_step   <= frame_drop;
      if (commit_step) write_slots <= write_slots + 3'd1;
      if (drop_step)   drop_count  <= drop_count + 16'd1;
    end

  always_ff @(posedge rx_clk or posedge framing_rst)
    if (framing_rst) begin
      state        <= HUNT;
      count        <= '0;
      crc          <= '1;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      slot_commit   <= 1'b0;
      frame_drop    <= 1'b0;
    end else begin
      slot_commit  <= 1'b0;
      frame_drop   <= 1'b0;
      write_enable <= 1'b0;

      case (state)
        HUNT:
          if (data_valid && data == 8'h55) state <= PREAMBLE;

        PREAMBLE:
          if (!data_valid)            state <= HUNT;
          else if (data == 8'hD5) begin
            state <= slot_free ? BODY : DISCARD;
            count <= '0;
            crc   <= '1;
            if (!slot_free) frame_drop <= 1'b1;
          end else if (data != 8'h55) state <= DISCARD;

        BODY:
          if (data_valid) begin
            if (data_error || count == 10'(SLOT_BYTES - 2)) begin
              state      <= DISCARD;
              frame_drop <= 1'b1;
            end else begin
              write_enable  <= 1'b1;
              write_address <= {write_slots[1:0], 9'(count + 10'd2)};
              write_data    <= data;
              crc           <= crc32_byte(crc, data);
              count         <= count + 10'd1;
            end
          end else if (crc == CRC_RESIDUE && count >= 10'd64) begin
            state         <= LENGTH_HIGH;
            write_enable  <= 1'b1;
            write_address <= {write_slots[1:0], 9'd0};
            write_data    <= {7'd0, body_length[8]};
          end else begin
            state      <= HUNT;
            frame_drop <= 1'b1;
          end

        LENGTH_HIGH: begin
          state         <= LENGTH_LOW;
          write_enable  <= 1'b1;
          write_address <= {write_slots[1:0], 9'd1};
          write_data    <= body_length[7:0];
        end

        LENGTH_LOW: begin
          state       <= HUNT;
          slot_commit <= 1'b1;
        end

        default:
          if (!data_valid) state <= HUNT;
      endcase
    end

  always_ff @(posedge rx_clk or posedge rx_flush)
    if (rx_flush) begin
      write_slots_gray <= '0;
      drop_gray        <= '0;
    end else begin
      write_slots_gray <= write_slots ^ (write_slots >> 1);
      drop_gray        <= drop_count ^ (drop_count >> 1);
    end

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic [2:0]  write_slots_gray_meta;
  logic [2:0]  write_slots_gray_sync;
  logic [2:0]  write_slots_sync;
  logic [2:0]  read_slots;
  logic [15:0] drop_gray_meta;
  logic [15:0] drop_gray_sync;
  logic        length_high;
  logic [1:0]  length_step;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_slots_gray_meta <= '0;
      write_slots_gray_sync <= '0;
      drop_gray_meta        <= '0;
      drop_gray_sync        <= '0;
    end else begin
      write_slots_gray_meta <= write_slots_gray_sampled;
      write_slots_gray_sync <= write_slots_gray_meta;
      drop_gray_meta        <= drop_gray_sampled;
      drop_gray_sync        <= drop_gray_meta;
    end

  assign write_slots_sync = {write_slots_gray_sync[2],
                             write_slots_gray_sync[2] ^ write_slots_gray_sync[1],
                             write_slots_gray_sync[2] ^ write_slots_gray_sync[1] ^ write_slots_gray_sync[0]};

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) dropped_frames <= '0;
    else          dropped_frames <= mdp_pkg::gray2bin16(drop_gray_sync);

  // The length is read from the two header bytes before the frame is offered.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      read_slots   <= '0;
      frame_ready  <= 1'b0;
      frame_length <= '0;
      length_step  <= '0;
      length_high  <= '0;
    end else if (frame_release) begin
      read_slots  <= read_slots + 3'd1;
      frame_ready <= 1'b0;
      length_step <= '0;
    end else if (!frame_ready && write_slots_sync != read_slots) begin
      case (length_step)
        2'd0: length_step <= 2'd1;
        2'd1: begin
          length_high <= read_data[0];
          length_step <= 2'd2;
        end
        default: begin
          frame_length <= {length_high, read_data};
          frame_ready  <= 1'b1;
          length_step  <= '0;
        end
      endcase
    end

  always_comb begin
    if (!frame_ready && length_step == 2'd0) read_address = {read_slots[1:0], 9'd0};
    else if (!frame_ready)                   read_address = {read_slots[1:0], 9'd1};
    else                                     read_address = {read_slots[1:0], 9'(read_index + 9'd2)};
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) read_slots_gray <= '0;
    else          read_slots_gray <= read_slots ^ (read_slots >> 1);

  // ==========================================================================
  // Synchronizer inputs
  // ==========================================================================
  // Simulation builds with CDC_JITTER take a changing bit late at random
  // here. Synthesis sees plain wires.
`ifdef CDC_JITTER
  cdc_skew #(.WIDTH(3))  read_slots_skew  (.clk(rx_clk),   .d(read_slots_gray),  .q(read_slots_gray_sampled));
  cdc_skew #(.WIDTH(3))  write_slots_skew (.clk(core_clk), .d(write_slots_gray), .q(write_slots_gray_sampled));
  cdc_skew #(.WIDTH(16)) drop_skew        (.clk(core_clk), .d(drop_gray),        .q(drop_gray_sampled));
`else
  assign read_slots_gray_sampled  = read_slots_gray;
  assign write_slots_gray_sampled = write_slots_gray;
  assign drop_gray_sampled        = drop_gray;
`endif

endmodule
