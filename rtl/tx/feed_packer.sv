// ============================================================================
// feed_packer.sv : entry packer and feed buffer writer
// ============================================================================

module feed_packer
  import tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        power_rst,

  // entry stream
  input  logic        ent_valid,
  output logic        ent_ready,
  output logic        ent_open,
  input  logic [63:0] ent_data,
  input  logic [3:0]  ent_bytes,
  input  logic        ent_last,
  input  logic        ent_close,
  input  logic [6:0]  ent_tid,

  // buffer write port
  output logic        buffer_write,
  output logic [10:0] buffer_address,
  output logic [31:0] buffer_data,

  // descriptors, read in the transmit domain
  input  logic [2:0]                 descriptor_index,
  output logic [DESCRIPTOR_BITS-1:0] descriptor,
  output logic [3:0]                 write_gray,
  input  logic [3:0]                 retire_gray,

  // flush handshake
  output logic        flush_request,
  input  logic        flush_acknowledge,

  // a datagram retired outside the flush
  output logic        run_retire
);

  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_RELEASE,
    RUN
  } run_t;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    DRAIN,
    HEAD_SEQUENCE,
    HEAD_COUNT
  } pack_t;

  run_t        run_state;
  pack_t       pack_state;

  logic [95:0] stage;
  logic [3:0]  fill;
  logic [10:0] start;
  logic [10:0] write_address;
  logic [10:0] head;
  logic [10:0] length;
  logic [6:0]  count;
  logic        first_word;
  logic [23:0] header_word;
  logic [26:0] sum;
  logic [31:0] packet_sequence;
  logic [3:0]  retired;
  logic [10:0] used;
  logic        space_ok;

  // Kept through channel and core resets so that the pointer seen by the
  // reader never jumps. Both sides agree again through the flush handshake.
  /* verilator lint_off PROCASSINIT */
  logic [3:0]  write_count = '0;
  logic [3:0]  write_gray_q = '0;
  logic        descriptor_write = 1'b0;
  logic        count_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        write_step;

  logic [DESCRIPTOR_BITS-1:0] descriptor_ram [0:DESCRIPTORS-1];
  logic [8:0]                 words_ram      [0:DESCRIPTORS-1];

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic [3:0] retire_sync;
  logic       acknowledge_sync;

  tx_sync #(.WIDTH(4)) retire_synchronizer (.clk(clk), .in(retire_gray), .out(retire_sync));
  tx_sync #(.WIDTH(1)) flush_synchronizer  (.clk(clk), .in(flush_acknowledge), .out(acknowledge_sync));

  // The decoded count is registered, so the Gray decode stays off the long
  // path from the retire compare through the words RAM address. A retire is
  // seen one cycle later, which only delays the free space.
  logic [3:0] retire_count;

  always_ff @(posedge clk)
    retire_count <= gray2bin4(retire_sync);

  // ==========================================================================
  // Staging
  // ==========================================================================
  logic        accept;
  logic        opening;
  logic        write_word;
  logic [95:0] shifted;
  logic [3:0]  shifted_fill;
  logic [95:0] base;
  logic [3:0]  base_fill;
  logic [63:0] masked;
  logic [95:0] merged;
  logic [3:0]  merged_fill;

  // The run state and the room check sit with the retire logic and the
  // words RAM, which the placer puts beside the reader, while the merge sits
  // beside the entry stream. The ready therefore takes copies of both,
  // registered a cycle later beside the merge. A late copy can only refuse
  // an entry early: the run state never leaves RUN outside reset, and the
  // room copy is cleared in the cycle of a close, when the room check has
  // not yet counted the closing datagram.
  logic accepting;
  logic room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accepting <= 1'b0;
      room      <= 1'b0;
    end else begin
      accepting <= (run_state == RUN);
      room      <= space_ok && (pack_state != HEAD_COUNT);
    end

  assign ent_open  = accepting;
  assign ent_ready = accepting &&
                     (((pack_state == IDLE) && room) ||
                      ((pack_state == FILL) && (fill <= 4'd8)));
  assign accept    = ent_valid && ent_ready;
  assign opening   = accept && (pack_state == IDLE);

  // The stage keeps at most four bytes after a word leaves, so a beat of up
  // to eight bytes always fits in its twelve.
  always_comb begin
    write_word   = ((pack_state == FILL) && (fill >= 4'd4)) ||
                   ((pack_state == DRAIN) && (fill != 4'd0));
    shifted      = write_word ? {stage[63:0], 32'h0} : stage;
    shifted_fill = write_word ? ((fill >= 4'd4) ? fill - 4'd4 : 4'd0) : fill;

    // In IDLE the stage is empty and unused, so it takes the datagram
    // header whether or not an entry opens the datagram, and the shift
    // below does not wait for the accept decision.
    base         = (pack_state == IDLE) ? {8'hC0, 1'b1, ent_tid, 8'h00, 72'h0} : shifted;
    base_fill    = (pack_state == IDLE) ? 4'd3 : shifted_fill;

    masked       = ent_data & ~(64'hFFFF_FFFF_FFFF_FFFF >> {ent_bytes, 3'b000});
    merged       = accept ? base | ({masked, 32'h0} >> {base_fill, 3'b000}) : base;
    merged_fill  = accept ? base_fill + ent_bytes : base_fill;
  end

  // ==========================================================================
  // Free space and retirement
  // ==========================================================================
  logic        retiring;
  logic        closing;
  logic [8:0]  close_words;
  logic [10:0] used_next;
  logic [3:0]  write_count_next;
  logic [3:0]  retired_next;

  logic [2:0]  retired_load;
  logic [8:0]  retire_words;

  assign retiring         = (run_state == RUN) && (retired != retire_count);
  assign closing          = (pack_state == HEAD_COUNT);
  assign close_words      = 9'((length + 11'd3) >> 2);
  assign used_next        = used + (closing ? 11'(close_words) : 11'd0)
                                 - (retiring ? 11'(retire_words) : 11'd0);
  assign write_count_next = write_count + ((closing || descriptor_write) ? 4'd1 : 4'd0);
  assign retired_next     = retired + (retiring ? 4'd1 : 4'd0);

  // Retire word count: the words RAM entry at the retire index, read one
  // cycle ahead at the index that retired takes next, with a write to that
  // entry in the same cycle passed through. It therefore equals
  // words_ram[retired[2:0]] in every cycle outside reset, which the assertion
  // below checks. Note that synthesis folds this register into the RAM's read
  // port and moves it to the read address.
  assign retired_load     = (run_state == FLUSH_RELEASE &&
                             !acknowledge_sync && retire_count == write_count) ? write_count[2:0]
                          : (run_state == RUN) ? retired_next[2:0] : retired[2:0];

  always_ff @(posedge clk)
    retire_words <= (closing && write_count[2:0] == retired_load) ? close_words
                                                                  : words_ram[retired_load];

  // ==========================================================================
  // Payload sum
  // ==========================================================================
  logic [16:0] sum_fold;
  logic [15:0] sum_final;

  assign sum_fold  = {1'b0, sum[15:0]} + {6'd0, sum[26:16]};
  assign sum_final = sum_fold[15:0] + {15'd0, sum_fold[16]};

  // ==========================================================================
  // Packer
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_state      <= FLUSH_REQUEST;
      pack_state     <= IDLE;
      stage          <= '0;
      fill           <= '0;
      start          <= '0;
      write_address  <= '0;
      head           <= '0;
      length         <= '0;
      count          <= '0;
      first_word     <= 1'b0;
      header_word    <= '0;
      sum            <= '0;
      retired        <= '0;
      used           <= '0;
      space_ok       <= 1'b0;
    end else begin
      // The reader acknowledges the flush once it has retired every
      // descriptor it has seen, but one closed just before the reset can
      // still be crossing. The flush therefore also waits for the retire
      // count to reach the write count, and the buffer is left alone until
      // then.
      unique case (run_state)
        FLUSH_REQUEST:
          if (acknowledge_sync) run_state <= FLUSH_RELEASE;
        FLUSH_RELEASE:
          if (!acknowledge_sync && retire_count == write_count) begin
            run_state <= RUN;
            retired   <= write_count;
            used      <= '0;
            head      <= '0;
          end
        default: begin
          retired <= retired_next;
          used    <= used_next;
        end
      endcase

      space_ok <= (run_state == RUN) && (used_next <= 11'(OPEN_LIMIT)) &&
                  ((write_count_next - retired_next) < 4'(DESCRIPTORS));

      stage <= merged;
      fill  <= merged_fill;

      if (write_word) begin
        write_address  <= next_word(write_address);
        sum            <= sum + 27'(stage[95:80]) + 27'(stage[79:64]);
        if (first_word) header_word <= {stage[95:80], stage[71:64]};
        first_word     <= 1'b0;
      end

      unique case (pack_state)
        IDLE:
          if (opening) begin
            pack_state    <= pack_t'((ent_last && ent_close) ? DRAIN : FILL);
            start         <= head;
            write_address <= next_word(head);
            length        <= 11'd7 + 11'(ent_bytes);
            count         <= {6'd0, ent_last};
            first_word    <= 1'b1;
            sum           <= '0;
          end

        FILL:
          if (accept) begin
            length <= length + 11'(ent_bytes);
            count  <= count + {6'd0, ent_last};
            if (ent_last && ent_close) pack_state <= DRAIN;
          end

        DRAIN:
          if (shifted_fill == 4'd0) pack_state <= HEAD_SEQUENCE;

        HEAD_SEQUENCE: begin
          sum            <= sum + 27'(packet_sequence[31:16]) + 27'(packet_sequence[15:0]) +
                            27'({1'b1, count, 8'h00});
          pack_state     <= HEAD_COUNT;
        end

        HEAD_COUNT: begin
          head           <= write_address;
          pack_state     <= IDLE;
        end

        default: pack_state <= IDLE;
      endcase
    end

  // ==========================================================================
  // Buffer write stage
  // ==========================================================================
  // Kept out of reset, so that the count word of a datagram closed in the
  // last cycle before a reset still lands. Its descriptor is already counted
  // and can be sent after the flush.
  /* verilator lint_off PROCASSINIT */
  logic buffer_write_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    buffer_write_q <= write_word || (pack_state == HEAD_SEQUENCE) || closing;
    if (write_word) begin
      buffer_address <= write_address;
      buffer_data    <= stage[95:64];
    end else if (pack_state == HEAD_SEQUENCE) begin
      buffer_address <= start;
      buffer_data    <= packet_sequence;
    end else if (closing) begin
      buffer_address <= next_word(start);
      buffer_data    <= {header_word[23:8], 1'b1, count, header_word[7:0]};
    end
  end

  assign buffer_write = buffer_write_q;

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  // Only a power reset restarts the count at zero. A flush keeps it, so a
  // datagram retired unsent keeps its number and members see the gap. The
  // count steps on the descriptor write flag, a cycle after the close, like
  // the write count below.
  always_ff @(posedge clk or posedge power_rst)
    if (power_rst)             packet_sequence <= 32'd0;
    else if (write_step)       packet_sequence <= packet_sequence + 32'd1;

  // ==========================================================================
  // Descriptor FIFO
  // ==========================================================================
  // The descriptor word is registered at the close and written one cycle
  // later, so the payload sum's carry chains end beside the packer and not
  // at the RAM. The stage keeps no reset, because a close just before a
  // reset is already counted and its descriptor must still land.
  /* verilator lint_off PROCASSINIT */
  logic [3:0]                 published_count  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0]                 descriptor_slot;
  logic [DESCRIPTOR_BITS-1:0] descriptor_word;

  always_ff @(posedge clk) begin
    descriptor_write <= closing;
    descriptor_slot  <= write_count[2:0];
    descriptor_word  <= {start, length, sum_final};
    if (descriptor_write) descriptor_ram[descriptor_slot] <= descriptor_word;
    if (closing)          words_ram[write_count[2:0]]     <= close_words;
  end

  // The write count steps with the descriptor write, a cycle after the
  // close, and its Gray copy follows a cycle later, so the entry is settled
  // before the reader can see it. The count keeps no reset, so
  // both sides agree through the flush handshake. The descriptor write flag
  // has no reset either and samples the close on the same edge as the
  // descriptor word, so a flush reset or a power reset reaches the write
  // count and the packet sequence only through a clock edge. Both then take
  // a whole step or none, together with the descriptor.

  // retire outside the flush, a cycle late, for the snapshot pair's mark
  always_ff @(posedge clk or posedge rst)
    if (rst) run_retire <= 1'b0;
    else     run_retire <= retiring;

  // The counts hold from the configuration until the reset has been seen,
  // so they start from their configuration values. The reset is sampled here
  // as data, through a clock edge.
  assign write_step = count_enable && descriptor_write;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    count_enable    <= !rst;
    write_count     <= write_count + (write_step ? 4'd1 : 4'd0);
    published_count <= write_count + (write_step ? 4'd1 : 4'd0);
    write_gray_q    <= bin2gray4(published_count);
  end
  /* verilator lint_on SYNCASYNCNET */

  assign descriptor    = descriptor_ram[descriptor_index];
  assign write_gray    = write_gray_q;
  assign flush_request = (run_state == FLUSH_REQUEST);

`ifndef SYNTHESIS
  // ==========================================================================
  // Producer limits
  // ==========================================================================
  always_ff @(posedge clk)
    if (closing) begin
      assert (length <= 11'(LARGEST_BYTES))
        else $error("feed_packer: datagram of %0d bytes", length);
      assert (count != 7'd0 && count <= 7'd64)
        else $error("feed_packer: datagram of %0d entries", count);
    end

  // Descriptor in the RAM before its count is published
  //
  // Checked in the cycle after the published count steps, against the RAM
  // write of the edge that stepped it, so a write and a publication on the
  // same edge fail.
  /* verilator lint_off PROCASSINIT */
  logic [3:0]                 gray_before    = '0;
  logic                       written_before = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0]                 written_slot;
  logic [DESCRIPTOR_BITS-1:0] closed_descriptor [0:DESCRIPTORS-1];
  logic [3:0]                 published;
  logic [2:0]                 published_slot;

  assign published      = gray2bin4(write_gray_q);
  assign published_slot = 3'(published - 4'd1);

  always_ff @(posedge clk) begin
    if (closing) closed_descriptor[write_count[2:0]] <= {start, length, sum_final};
    gray_before    <= write_gray_q;
    written_before <= descriptor_write;
    written_slot   <= descriptor_slot;
    if (write_gray_q != gray_before)
      assert (!(written_before && written_slot == published_slot) &&
              descriptor_ram[published_slot] == closed_descriptor[published_slot])
        else $error("feed_packer: descriptor %0d published before its RAM write", published_slot);
  end

  // The late copies never accept what the exact terms would refuse.
  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      assert (!accepting || run_state == RUN)
        else $error("feed_packer: run copy set outside the run state");
      assert (!(opening && !space_ok))
        else $error("feed_packer: datagram opened without room");
    end

  // Retire word count equals the words RAM entry at the retire index. The
  // identity compare lets an entry never written match the count read from it.
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      assert (retire_words === words_ram[retired[2:0]])
        else $error("feed_packer: retire word count %0d, words RAM %0d",
                    retire_words, words_ram[retired[2:0]]);
`endif

endmodule
