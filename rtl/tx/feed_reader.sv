// ============================================================================
// feed_reader.sv : descriptor reader and frame sequencer
// ============================================================================

module feed_reader
  import tx_pkg::*;
#(
  parameter int ROUTE_STAGES = 1,
  parameter bit DISCARD      = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // descriptors, written in the core domain
  output logic [2:0]                 descriptor_index,
  input  logic [DESCRIPTOR_BITS-1:0] descriptor,
  input  logic [3:0]                 write_gray,
  output logic [3:0]                 retire_gray,

  // flush handshake, and the discard that a transmit reset asks for
  input  logic        flush_request,
  output logic        flush_acknowledge,
  output logic        discard_pending,

  // buffer read port
  output logic [10:0] buffer_address,
  input  logic [31:0] buffer_data,

  // ports
  input  logic        ready_a,
  input  logic        ready_b,
  output logic        active_a,
  output logic        active_b,
  output logic [10:0] frame_length,
  output logic [15:0] frame_sum,

  // byte stream to both MACs
  output phase_t      stream_phase,
  output logic [5:0]  stream_index,
  output logic [7:0]  stream_payload,

  // counters
  output logic [31:0] datagrams,
  output logic [31:0] frames_a,
  output logic [31:0] frames_b
);

  // buffer address, buffer read, bank output, stream, route, header word,
  // byte, tail stages and output
  localparam int RETIRE_DELAY = 7 + ROUTE_STAGES + TAIL_STAGES;

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic [3:0] write_sync;
  logic       flush_sync;

  tx_sync #(.WIDTH(4)) write_synchronizer (.clk(clk), .in(write_gray), .out(write_sync));
  tx_sync #(.WIDTH(1)) flush_synchronizer (.clk(clk), .in(flush_request), .out(flush_sync));

  // Kept through a transmit-domain reset, so the datagram in progress is sent
  // again and none that has already gone out is repeated.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] write_count = '0;
  logic [3:0] retire = '0;
  logic [3:0] retire_gray_q = '0;
  logic       retire_last = 1'b0;
  logic       skip = 1'b0;
  logic       retire_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    write_count <= gray2bin4(write_sync);

  // The MACs of a pair are far apart, so their ready outputs are registered
  // again here. Like the MACs' own ready they have no reset.
  logic ready_a_q;
  logic ready_b_q;

  always_ff @(posedge clk) begin
    ready_a_q <= ready_a;
    ready_b_q <= ready_b;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  phase_t      phase;
  logic [10:0] count;
  logic [10:0] read_word;
  logic [1:0]  read_lane;
  logic        available;
  logic        available_q;
  logic        discard;
  logic [3:0]  retire_next;
  logic        frame_end;
  logic        retire_now;
  logic        skip_next;
  logic [RETIRE_DELAY-2:0] retire_delay;
  logic        phase_end;
  logic        phase_end_next;
  logic [10:0] payload_penultimate;
  logic        payload_single;
  logic        pad_single;
  logic        short_payload;

  assign available  = available_q && !flush_sync;
  assign frame_end  = (phase == PHASE_FCS) && phase_end;
  assign retire_now = retire_last || skip;

  // available_q lags a retire by one cycle, so the idle state waits while a
  // retire is still in the delay line instead of taking the retiring
  // descriptor again. With the gap longer than the delay it never waits.
  // The same wait holds the idle state while a discard is pending, so the
  // discard adds no term to the start decision.
  logic retire_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) retire_pending <= DISCARD;
    else     retire_pending <= |{retire_delay, frame_end, discard_pending};

  // ==========================================================================
  // Discard on a transmit reset
  // ==========================================================================
  // With DISCARD set, every transmit reset raises a request to the core to
  // flush the pair, and no frame starts until the flush request is seen.
  // The flush then retires the cut frame and every queued descriptor
  // unsent, so nothing queued before the reset is sent again.
  always_ff @(posedge clk or posedge rst)
    if (rst) discard_pending <= DISCARD;
    else     discard_pending <= discard_pending && !flush_sync;

  assign descriptor_index = retire[2:0];

  // The descriptor RAM sits with the packer, so its first word address is
  // registered here on arrival and taken into the read address during the
  // header, when the retire count has long been still.
  logic [10:0] first_word;

  always_ff @(posedge clk)
    first_word <= descriptor[DESCRIPTOR_BITS-1 -: 11];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (phase == PHASE_HEADER)
      assert (first_word == descriptor[DESCRIPTOR_BITS-1 -: 11])
        else $error("feed_reader: first word address differs from the descriptor");
`endif

  // ==========================================================================
  // Read address
  // ==========================================================================
  // The read word and lane sit beside the buffer, far from the sequencer, so
  // their enables come from two registers of their own that follow the
  // header and payload phases. A phase decode shared with the sequencer
  // would otherwise be placed beside them and cross the die twice.
  logic in_header;
  logic in_payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_header  <= 1'b0;
      in_payload <= 1'b0;
    end else begin
      in_header  <= (phase == PHASE_PREAMBLE && phase_end) ||
                    (phase == PHASE_HEADER && !phase_end);
      in_payload <= (phase == PHASE_HEADER && phase_end) ||
                    (phase == PHASE_PAYLOAD && !phase_end);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_word <= '0;
      read_lane <= '0;
    end else if (in_header) begin
      read_word <= first_word;
      read_lane <= '0;
    end else if (in_payload) begin
      read_lane <= read_lane + 2'd1;
      if (read_lane == 2'd3) read_word <= next_word(read_word);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      assert (in_header == (phase == PHASE_HEADER))
        else $error("feed_reader: header flag differs from the phase");
      assert (in_payload == (phase == PHASE_PAYLOAD))
        else $error("feed_reader: payload flag differs from the phase");
    end
`endif

  // The buffer address is registered once more beside the buffer, so the
  // sequencer's step decision does not have to cross the die to the
  // address register's enable. The stream stages below carry one more
  // stage to match.
  always_ff @(posedge clk or posedge rst)
    if (rst) buffer_address <= '0;
    else     buffer_address <= read_word;

  // A reset can cut a frame, so the sequencer leaves it through a full gap.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase             <= PHASE_GAP;
      count             <= '0;
      frame_length      <= '0;
      frame_sum         <= '0;
      active_a          <= 1'b0;
      active_b          <= 1'b0;
      discard           <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      discard <= 1'b0;
      if (!flush_sync) flush_acknowledge <= 1'b0;

      unique case (phase)
        // A flush retires the queued descriptors one at a time, as skips,
        // so the retire count keeps to one Gray step per two cycles and is
        // never loaded across the crossing.
        PHASE_IDLE: begin
          count <= '0;
          if (flush_sync && !skip && !retire_pending) begin
            if (available_q) begin
              discard <= 1'b1;
            end else begin
              flush_acknowledge <= 1'b1;
            end
          end else if (available && !skip && !retire_pending) begin
            {frame_length, frame_sum} <= descriptor[26:0];
            active_a <= ready_a_q;
            active_b <= ready_b_q;
            if (ready_a_q || ready_b_q) phase <= PHASE_PREAMBLE;
          end
        end

        PHASE_PREAMBLE: begin
          count <= count + 11'd1;
          if (phase_end) begin
            phase <= PHASE_HEADER;
            count <= '0;
          end
        end

        PHASE_HEADER: begin
          count <= count + 11'd1;
          if (phase_end) begin
            phase <= PHASE_PAYLOAD;
            count <= '0;
          end
        end

        PHASE_PAYLOAD: begin
          count <= count + 11'd1;
          if (phase_end) begin
            if (short_payload) begin
              phase <= PHASE_PAD;
            end else begin
              phase <= PHASE_FCS;
              count <= '0;
            end
          end
        end

        PHASE_PAD: begin
          count <= count + 11'd1;
          if (phase_end) begin
            phase <= PHASE_FCS;
            count <= '0;
          end
        end

        PHASE_FCS: begin
          count <= count + 11'd1;
          if (phase_end) begin
            phase <= PHASE_GAP;
            count <= '0;
          end
        end

        // the idle cycle that loads the next descriptor ends the gap
        PHASE_GAP: begin
          count <= count + 11'd1;
          if (phase_end) phase <= PHASE_IDLE;
        end

        default: phase <= PHASE_IDLE;
      endcase

      if (retire_now) begin
        active_a <= 1'b0;
        active_b <= 1'b0;
      end
    end

  // ==========================================================================
  // Phase end
  // ==========================================================================
  // The flag is set in the last cycle of each phase and is decided one cycle
  // ahead, so no count compare sits in front of the phase and count
  // registers. Outside the payload the count stays below 64. In the payload
  // the count never passes the penultimate byte, so a magnitude compare,
  // which maps onto a carry chain, stands in for the equality.
  always_comb begin
    phase_end_next = 1'b0;
    if (phase_end) begin
      // entry into payload or pad
      if (phase == PHASE_HEADER)  phase_end_next = payload_single;
      if (phase == PHASE_PAYLOAD) phase_end_next = short_payload && pad_single;
    end else begin
      // one count ahead
      unique case (phase)
        PHASE_PREAMBLE: phase_end_next = (count[5:0] == 6'd6);
        PHASE_HEADER:   phase_end_next = (count[5:0] == 6'(HEADER_BYTES - 2));
        PHASE_PAYLOAD:  phase_end_next = (count >= payload_penultimate);
        PHASE_PAD:      phase_end_next = (count[5:0] == 6'(PAYLOAD_MIN - 2));
        PHASE_FCS:      phase_end_next = (count[5:0] == 6'd2);
        PHASE_GAP:      phase_end_next = (count[5:0] == 6'(GAP_BYTES - 3));
        default:        phase_end_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) phase_end <= 1'b0;
    else     phase_end <= phase_end_next;

  // frame constants, settled during the preamble
  always_ff @(posedge clk) begin
    payload_penultimate <= frame_length - 11'd2;
    payload_single      <= (frame_length == 11'd1);
    pad_single          <= (frame_length == 11'(PAYLOAD_MIN - 1));
    short_payload       <= (frame_length < 11'(PAYLOAD_MIN));
  end

`ifndef SYNTHESIS
  logic phase_end_count;

  assign phase_end_count =
    (phase == PHASE_PREAMBLE && count == 11'd7) ||
    (phase == PHASE_HEADER   && count == 11'(HEADER_BYTES - 1)) ||
    (phase == PHASE_PAYLOAD  && count == frame_length - 11'd1) ||
    (phase == PHASE_PAD      && count == 11'(PAYLOAD_MIN - 1)) ||
    (phase == PHASE_FCS      && count == 11'd3) ||
    (phase == PHASE_GAP      && count == 11'(GAP_BYTES - 2));

  // The constants lag a descriptor load by one cycle, so they are compared
  // only in the phases that read them.
  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      assert (phase_end == phase_end_count)
        else $error("feed_reader: phase end flag differs from the count");
      if (phase == PHASE_HEADER || phase == PHASE_PAYLOAD || phase == PHASE_PAD)
        assert (payload_penultimate == frame_length - 11'd2 &&
                payload_single == (frame_length == 11'd1) &&
                pad_single == (frame_length == 11'(PAYLOAD_MIN - 1)) &&
                short_payload == (frame_length < 11'(PAYLOAD_MIN)))
          else $error("feed_reader: frame constants differ from the frame length");
    end
`endif

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // A frame retires on the edge at which its last FCS byte enters the
  // ODDRX1F cells, so a reset before then sends it again and a reset after
  // it cannot. The byte comes from the MACs' last output stage and the retire
  // from the last stage of the delay line and the skip flag, and these have
  // no reset. They take their values on the edge before, so the transmit
  // reset reaches the pins and the retire count only through a clock edge.
  // The count then always takes a whole step or none, and a frame whose last
  // byte is in the last output stage leaves whole and retires.
  always_ff @(posedge clk or posedge rst)
    if (rst) retire_delay <= '0;
    else     retire_delay <= {retire_delay[RETIRE_DELAY-3:0], frame_end};

  // the skip decision of the idle state, kept out of the sequencer's reset
  always_comb begin
    skip_next = 1'b0;
    if (phase == PHASE_IDLE && !skip && !retire_pending && available_q) begin
      if (flush_sync)                     skip_next = 1'b1;
      else if (!(ready_a_q || ready_b_q)) skip_next = 1'b1;
    end
  end

  // The count holds from the configuration until the reset has been seen,
  // so it starts from its configuration value. The reset is sampled here
  // as data, through a clock edge like everything else that moves the count.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    retire_enable <= !rst;
    retire_last   <= retire_delay[RETIRE_DELAY-2];
    skip          <= skip_next;
    if (retire_enable) retire <= retire_next;
    retire_gray_q <= bin2gray4(retire);
  end
  /* verilator lint_on SYNCASYNCNET */

  assign retire_next = retire + {3'd0, retire_now};

  // Compared with the next retire count, so it is exact in every cycle
  // except the one after a skip, which the sequencer does not load in.
  always_ff @(posedge clk or posedge rst)
    if (rst) available_q <= 1'b0;
    else     available_q <= (write_count != retire_next);

  assign retire_gray = retire_gray_q;

  // ==========================================================================
  // Stream stages
  // ==========================================================================
  phase_t     address_phase;
  logic [5:0] address_index;
  logic [1:0] address_lane;
  phase_t     lookup_phase;
  logic [5:0] lookup_index;
  logic [1:0] lookup_lane;
  phase_t     bank_phase;
  logic [5:0] bank_index;
  logic [1:0] bank_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address_phase  <= PHASE_IDLE;
      address_index  <= '0;
      address_lane   <= '0;
      lookup_phase   <= PHASE_IDLE;
      lookup_index   <= '0;
      lookup_lane    <= '0;
      bank_phase     <= PHASE_IDLE;
      bank_index     <= '0;
      bank_lane      <= '0;
      stream_phase   <= PHASE_IDLE;
      stream_index   <= '0;
      stream_payload <= '0;
    end else begin
      address_phase  <= phase;
      address_index  <= count[5:0];
      address_lane   <= read_lane;
      lookup_phase   <= address_phase;
      lookup_index   <= address_index;
      lookup_lane    <= address_lane;
      bank_phase     <= lookup_phase;
      bank_index     <= lookup_index;
      bank_lane      <= lookup_lane;
      stream_phase   <= bank_phase;
      stream_index   <= bank_index;
      stream_payload <= buffer_data[{~bank_lane, 3'b000} +: 8];
    end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The counters step one cycle after the retirement, from registers, so
  // that the retire decision does not have to reach them across the die.
  // The transmit reset clears them through a clock edge, so that a copy
  // taken for the core is never a mix of the old count and zero.
  // The ports of the frame are taken from copies without reset, so a frame
  // that leaves whole in the first cycle of a reset still counts.
  /* verilator lint_off PROCASSINIT */
  logic count_clear    = 1'b1;
  logic count_datagram = 1'b0;
  logic count_a        = 1'b0;
  logic count_b        = 1'b0;
  logic sending_a      = 1'b0;
  logic sending_b      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // the reset is sampled here as data, on purpose
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    count_clear    <= rst;
    sending_a      <= active_a;
    sending_b      <= active_b;
    count_datagram <= retire_now && !discard;
    count_a        <= retire_now && sending_a;
    count_b        <= retire_now && sending_b;
    if (count_clear) begin
      datagrams <= '0;
      frames_a  <= '0;
      frames_b  <= '0;
    end else begin
      if (count_datagram) datagrams <= datagrams + 32'd1;
      if (count_a)        frames_a  <= frames_a + 32'd1;
      if (count_b)        frames_b  <= frames_b + 32'd1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

`ifndef SYNTHESIS
  // ==========================================================================
  // Pointer bounds
  // ==========================================================================
  always_ff @(posedge clk)
    assert (4'(write_count - retire) <= 4'(DESCRIPTORS))
      else $error("feed_reader: %0d descriptors outstanding", 4'(write_count - retire));
`endif

endmodule
