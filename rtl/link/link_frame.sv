// ============================================================================
// link_frame.sv : framing, CRC and record FIFO write side
// ============================================================================

module link_frame
  import mdp_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,

  // deskew
  output logic        restart,
  output logic        alternate,
  input  logic        paired,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_is_training,
  input  logic [15:0] half_late,

  // record FIFO write side
  output logic        fifo_write,
  output logic [9:0]  fifo_address,
  output logic [35:0] fifo_data,
  output logic [7:0]  write_count_gray,
  input  logic [7:0]  read_count_gray,

  output logic        trained
);

  typedef enum logic [1:0] {HUNT, TRAIN, MARKER, EPOCH} mode_t;

  mode_t       mode;
  logic [3:0]  half_index;
  logic [2:0]  train_count;
  logic        start;
  logic        in_frame;
  logic        evaluate;

  // ==========================================================================
  // Write count and full flag
  // ==========================================================================
  logic [7:0] write_count;
  logic [7:0] write_count_gray_plus;
  logic [7:0] read_count_seen;
  logic [7:0] read_count;
  logic       full;
  logic       commit;

  link_sync #(.WIDTH(8)) read_count_sync (
    .clk (clk),
    .rst (fifo_rst),
    .d   (read_count_gray),
    .q   (read_count_seen)
  );

  // A runt first edge after the word clock stops, starts or glitches can
  // upset every first-stage flop whose input changed, and the read count may
  // have moved several steps meanwhile, so the mix of old and new Gray bits
  // can show more slots read than the core has read. A new read count is
  // therefore taken only when two successive synchronized samples agree,
  // which can only ever show an older count, at the cost of one word cycle.
  logic [7:0] read_count_sample;
  logic [7:0] read_count_agreed;
  logic       read_count_stable;

  assign read_count_stable = read_count_seen == read_count_sample;

  always_ff @(posedge clk or posedge fifo_rst)
    if (fifo_rst) begin
      read_count_sample <= '0;
      read_count_agreed <= '0;
    end else begin
      read_count_sample <= read_count_seen;
      if (read_count_stable) read_count_agreed <= read_count_seen;
    end

  always_ff @(posedge clk or posedge fifo_rst)
    if (fifo_rst) begin
      read_count            <= '0;
      write_count           <= '0;
      write_count_gray      <= '0;
      write_count_gray_plus <= 8'h01;
    end else begin
      read_count <= gray2bin8(read_count_stable ? read_count_seen : read_count_agreed);
      if (commit) begin
        write_count           <= write_count + 8'd1;
        write_count_gray      <= bin2gray8(write_count + 8'd1);
        write_count_gray_plus <= bin2gray8(write_count + 8'd2);
      end
    end

  // The full flag is registered from the counts' next values, so it equals
  // the compare of the counts in every cycle and the FIFO write-data clear
  // that it gates starts from a register. Counts half the range apart differ
  // in Gray code in the top two bits alone, so the read count is compared in
  // Gray code with the write count and with the write count plus one, both
  // held in registers, and no adder or Gray decode lies on the path. Each
  // compare is made with the new sample and with the agreed count side by
  // side, and the agreement and the commit select among them in the last
  // LUTs.
  (* keep *) logic full_if_commit_seen;
  (* keep *) logic full_if_commit_agreed;
  (* keep *) logic full_if_hold_seen;
  (* keep *) logic full_if_hold_agreed;
  logic            full_if_commit;
  logic            full_if_hold;

  assign full_if_commit_seen   = (write_count_gray_plus ^ read_count_seen) == 8'hC0;
  assign full_if_commit_agreed = (write_count_gray_plus ^ read_count_agreed) == 8'hC0;
  assign full_if_hold_seen     = (write_count_gray ^ read_count_seen) == 8'hC0;
  assign full_if_hold_agreed   = (write_count_gray ^ read_count_agreed) == 8'hC0;

  assign full_if_commit = read_count_stable ? full_if_commit_seen : full_if_commit_agreed;
  assign full_if_hold   = read_count_stable ? full_if_hold_seen : full_if_hold_agreed;

  always_ff @(posedge clk or posedge fifo_rst)
    if (fifo_rst) full <= 1'b0;
    else          full <= commit ? full_if_commit : full_if_hold;

`ifndef SYNTHESIS
  // checked once the counts are known after power-on
  always_ff @(posedge clk)
    if (!$isunknown({write_count, read_count})) begin
      assert (full == ((write_count ^ read_count) == 8'h80))
        else $error("link_frame: full flag differs from the counts");
      assert (write_count_gray_plus == bin2gray8(write_count + 8'd1))
        else $error("link_frame: write count plus one differs from the count");
      assert (read_count_agreed == bin2gray8(read_count))
        else $error("link_frame: agreed read count differs from the count");
    end
`endif

  // ==========================================================================
  // Mode
  // ==========================================================================
  logic       crc_good;
  logic       type_record;
  logic       type_idle;
  logic       type_marker;
  logic       first_training;
  logic       space;
  logic       fault_pending;
  logic [7:0] fault_cause;
  logic       fault_writing;
  logic [3:0] fault_beat;
  logic       frame_ok;
  logic       frame_fault;

  assign start    = mode == TRAIN && word_valid && !word_is_training;
  assign in_frame = start || mode == MARKER || mode == EPOCH;

  // Evaluation at half-word 15, registered from half-word 14. The mode holds
  // through that step, because it changes only at an evaluation or a start.
  // The flag has no reset, like every other term of the commit and the FIFO
  // write beside it, so a word-domain reset reaches the write count only
  // through a clock edge and the count takes a whole step or none.
  /* verilator lint_off PROCASSINIT */
  logic fault_last = 1'b0;
  initial evaluate   = 1'b0;
  initial fifo_write = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    evaluate <= (mode == MARKER || mode == EPOCH) && half_index == 4'd14;

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      assert (evaluate == ((mode == MARKER || mode == EPOCH) && half_index == 4'd15))
        else $error("link_frame: registered evaluate differs from its terms");
`endif

  // The type, space and mode terms are settled from half-word 1 to the end
  // of the frame, so they are registered a cycle ahead of the evaluation and
  // only the CRC result joins them at half-word 15. The assertion below
  // compares both forms at every evaluation.
  logic frame_ok_rest;
  logic frame_fault_rest;

  always_ff @(posedge clk) begin
    frame_ok_rest    <= mode == MARKER ? type_marker && space
                                       : type_record && space && !first_training;
    frame_fault_rest <= first_training || (type_record && !space) ||
                        !(type_record || type_idle);
  end

  assign frame_ok    = crc_good && frame_ok_rest;
  assign frame_fault = !crc_good || frame_fault_rest;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (evaluate) begin
      assert (frame_ok == (mode == MARKER ? crc_good && type_marker && space
                                          : crc_good && type_record && space && !first_training))
        else $error("link_frame: registered frame_ok differs from its terms");
      assert (frame_fault == (first_training || !crc_good || (type_record && !space) ||
                              !(type_record || type_idle)))
        else $error("link_frame: registered frame_fault differs from its terms");
    end
`endif

  // The count moves on the edge that writes the last word. The core sees it
  // two core edges later at the earliest, so the word is in the RAM by then.
  // A fault token commits with its eighth word unless a frame start ends the
  // fault write first, in which case the token is written again later.
  assign commit = (evaluate && frame_ok) || fault_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode          <= HUNT;
      restart       <= 1'b1;
      alternate     <= 1'b0;
      train_count   <= '0;
      fault_pending <= 1'b0;
      fault_cause   <= '0;
    end else begin
      restart <= 1'b0;

      case (mode)
        HUNT:
          if (!paired || restart) begin
            train_count <= '0;
          end else if (word_valid) begin
            if (!word_is_training) begin
              restart <= 1'b1;
            end else if (train_count == 3'(TRAIN_WORDS - 1)) begin
              mode <= TRAIN;
            end else begin
              train_count <= train_count + 3'd1;
            end
          end

        TRAIN:
          if (start) mode <= MARKER;

        MARKER:
          if (evaluate) begin
            if (frame_ok) begin
              mode <= EPOCH;
            end else begin
              mode    <= HUNT;
              restart <= 1'b1;
              if (!(crc_good && type_marker)) alternate <= ~alternate;
            end
          end

        EPOCH:
          if (evaluate) begin
            if (frame_fault) begin
              mode          <= HUNT;
              restart       <= 1'b1;
              fault_pending <= 1'b1;
              fault_cause   <= (!first_training && !crc_good) ? FAULT_CRC : FAULT_FRAMING;
            end
          end
      endcase

      if (fault_last) fault_pending <= 1'b0;
    end

  // The flag only crosses to the core, so it leaves from a register of its
  // own and the mode register stays beside the framer.
  always_ff @(posedge clk or posedge rst)
    if (rst) trained <= 1'b0;
    else     trained <= mode != HUNT;

`ifndef SYNTHESIS
  logic hunting_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) hunting_before <= 1'b1;
    else begin
      hunting_before <= mode == HUNT;
      assert (trained == !hunting_before)
        else $error("link_frame: trained flag differs from the mode");
    end
`endif

  // ==========================================================================
  // Frame position and type
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst)            half_index <= '0;
    else if (in_frame)  half_index <= half_index + 4'd1;
    else                half_index <= '0;

  always_ff @(posedge clk)
    if (in_frame && half_index == 4'd0) begin
      type_record    <= word[31:24] == FRAME_RECORD;
      type_idle      <= word[31:24] == FRAME_IDLE;
      type_marker    <= word[31:24] == FRAME_MARKER;
      first_training <= word_is_training;
      space          <= !full && !fault_pending;
    end

  // ==========================================================================
  // CRC-32C, one half-word a cycle
  // ==========================================================================
  // The update is linear, so it is built at elaboration as a matrix from the
  // response to each input bit. Every output bit is then one XOR tree of three
  // LUT levels, where two chained byte steps map to eight.
  function automatic logic [32*48-1:0] crc_matrix();
    logic [32*48-1:0] matrix;
    logic [47:0]      unit;
    logic [31:0]      response;
    matrix = '0;
    for (int j = 0; j < 48; j++) begin
      unit     = 48'd1 << j;
      response = crc32c_byte(crc32c_byte(unit[31:0], unit[47:40]), unit[39:32]);
      for (int i = 0; i < 32; i++) matrix[48*i + j] = response[i];
    end
    return matrix;
  endfunction

  localparam logic [32*48-1:0] CRC_MATRIX = crc_matrix();

  logic [31:0] crc;
  logic [31:0] crc_next;

  always_comb
    for (int i = 0; i < 32; i++) crc_next[i] = ^(CRC_MATRIX[48*i +: 48] & {half_late, crc});

  always_ff @(posedge clk) begin
    if (!in_frame || half_index == 4'd15) crc <= '1;
    else if (half_index != 4'd14)        crc <= crc_next;

    if (half_index == 4'd14)
      crc_good <= word == ~crc;
  end

  // ==========================================================================
  // FIFO writes
  // ==========================================================================
  // A frame is written into the slot at the write count and only counted
  // after its last word, so a frame cut short is overwritten by the next.
  logic word_space;

  assign word_space    = half_index == 4'd0 ? !full && !fault_pending : space;
  assign fault_writing = fault_pending && !full && (mode == HUNT || mode == TRAIN);

  always_ff @(posedge clk or posedge rst)
    if (rst)                fault_beat <= '0;
    else if (fault_writing) fault_beat <= fault_beat + 4'd1;
    else                    fault_beat <= '0;

  always_ff @(posedge clk) begin
    fifo_write <= (in_frame && !half_index[0] && word_space) ||
                  (fault_writing && !fault_beat[3]);
    fault_last <= fault_writing && fault_beat == 4'd7 && !(mode == TRAIN && start);
  end

  always_ff @(posedge clk)
    if (fault_writing) begin
      fifo_address <= {write_count[6:0], fault_beat[2:0]};
      fifo_data    <= '0;
      if (fault_beat == 4'd0) fifo_data[35:32] <= SLOT_FAULT;
      if (fault_beat == 4'd1) fifo_data[7:0]   <= fault_cause;
    end else begin
      fifo_address <= {write_count[6:0], half_index[3:1]};
      fifo_data    <= {4'd0, word};
      if (half_index == 4'd0)
        fifo_data[35:32] <= word[31:24] == FRAME_MARKER ? SLOT_MARKER : SLOT_RECORD;
    end

endmodule
