// ============================================================================
// link_deskew.sv : lane bit slip, deskew and half-word pairing
// ============================================================================

module link_deskew (
  input  logic            clk,
  input  logic            rst,
  input  logic [15:0]     lane_bits,        // four bits a lane, bit 3 received first
  input  logic            restart,
  input  logic            alternate,
  output logic            paired,
  output logic [31:0]     word,
  output logic            word_valid,
  output logic            word_is_training,
  output logic [15:0]     half_late
);

  localparam logic [7:0]  LANE_TRAINING = 8'b0001_0111;
  localparam logic [15:0] TRAIN_HIGH    = 16'h1111;
  localparam logic [15:0] TRAIN_LOW     = 16'h7777;
  localparam int          HISTORY       = 16;

  // ==========================================================================
  // Lane history, newest bit in bit 0
  // ==========================================================================
  logic [HISTORY-1:0] history [4];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      history[lane] <= {history[lane][HISTORY-5:0], lane_bits[4*lane +: 4]};

  // ==========================================================================
  // Training position per lane
  // ==========================================================================
  logic        even;
  logic [7:0]  match [4];
  logic [11:0] position_found;
  logic [3:0]  lane_found;
  logic [11:0] position;
  logic [3:0]  found;

  always_ff @(posedge clk or posedge rst)
    if (rst) even <= 1'b0;
    else     even <= ~even;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      for (int s = 0; s < 8; s++)
        match[lane][s] <= history[lane][s +: 8] == LANE_TRAINING;

  always_comb begin
    position_found = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_found[lane] = |match[lane];
      for (int s = 0; s < 8; s++)
        if (match[lane][s]) position_found[3*lane +: 3] = 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    position <= position_found;
    found    <= lane_found;
  end

  // ==========================================================================
  // Stable positions
  // ==========================================================================
  logic [11:0] position_last;
  logic [3:0]  stable_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position_last <= '0;
      stable_count  <= '0;
    end else if (restart) begin
      stable_count  <= '0;
    end else if (even) begin
      position_last <= position;
      if (&found && position == position_last) begin
        if (stable_count != 4'd15) stable_count <= stable_count + 4'd1;
      end else begin
        stable_count <= '0;
      end
    end

  // ==========================================================================
  // Window per lane
  // ==========================================================================
  // The most delayed lane is the reference and every other lane is delayed to
  // match it. When two groups of lanes are exactly four bit times apart the
  // training pattern cannot tell which group leads, so alternate picks the
  // other reference after a failed marker.
  // The positions are stable for 30 cycles before a lock, so the choice is
  // pipelined over four stages.
  logic [47:0] relative;                   // lane of reference r at 12r + 3lane
  logic [3:0]  reference_ok;
  logic [1:0]  reference;
  logic        candidate_ok;
  logic [11:0] candidate;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      for (int lane = 0; lane < 4; lane++)
        relative[12*r + 3*lane +: 3] <= position_last[3*lane +: 3] - position_last[3*r +: 3];

    for (int r = 0; r < 4; r++) begin
      reference_ok[r] <= 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (relative[12*r + 3*lane +: 3] > 3'd4) reference_ok[r] <= 1'b0;
    end

    reference <= 2'd0;
    if (alternate) begin
      for (int r = 0; r < 4; r++)
        if (reference_ok[r]) reference <= 2'(r);
    end else begin
      for (int r = 3; r >= 0; r--)
        if (reference_ok[r]) reference <= 2'(r);
    end
    candidate_ok <= |reference_ok;

    for (int lane = 0; lane < 4; lane++)
      candidate[3*lane +: 3] <= {1'b0, position_last[3*reference +: 2]} +
                                relative[12*reference + 3*lane +: 3];
  end

  logic        locked;
  logic [11:0] window;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked <= 1'b0;
      window <= '0;
    end else if (restart) begin
      locked <= 1'b0;
    end else if (!locked && stable_count == 4'd15 && candidate_ok) begin
      locked <= 1'b1;
      window <= candidate;
    end

  // ==========================================================================
  // Aligned half-words
  // ==========================================================================
  logic [15:0] half;
  logic [15:0] half_prev;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      half[4*lane +: 4] <= history[lane][{1'b0, window[3*lane +: 3]} +: 4];
    half_prev <= half;
    half_late <= half_prev;
  end

  // ==========================================================================
  // Pairing into words
  // ==========================================================================
  logic training_pair;
  logic phase;

  assign training_pair = half_prev == TRAIN_HIGH && half == TRAIN_LOW;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      paired     <= 1'b0;
      phase      <= 1'b0;
      word_valid <= 1'b0;
    end else if (!locked || restart) begin
      paired     <= 1'b0;
      word_valid <= 1'b0;
    end else if (!paired) begin
      paired     <= training_pair;
      phase      <= 1'b0;
      word_valid <= training_pair;
    end else begin
      phase      <= ~phase;
      word_valid <= phase;
    end

  always_ff @(posedge clk) begin
    word             <= {half_prev, half};
    word_is_training <= training_pair;
  end

endmodule
