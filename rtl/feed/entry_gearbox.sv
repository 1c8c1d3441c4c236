// ============================================================================
// entry_gearbox.sv : entry chunks to 8-byte entry beats
// ============================================================================

module entry_gearbox
  import fast_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  chunk_t      in_chunk,
  input  logic        in_finish,
  input  logic        in_close,
  input  logic [6:0]  in_tid,

  output logic        ent_valid,
  input  logic        ent_ready,
  output logic [63:0] ent_data,
  output logic [3:0]  ent_bytes,
  output logic        ent_last,
  output logic        ent_close,
  output logic [6:0]  ent_tid
);

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  // The accumulator always keeps between one and eight bytes of an open entry,
  // so the last beat is never sent before in_finish says whether it closes.
  logic [127:0] held;
  logic [3:0]   fill;
  logic         running;
  logic         flushing;
  logic         flush_close;
  logic [6:0]   held_tid;

  logic [4:0]   total;
  logic [4:0]   shift;
  logic [127:0] placed;
  logic [127:0] merged;
  logic         out_free;
  logic         take;

  assign total    = {1'b0, fill} + {1'b0, in_chunk.length};
  assign shift    = 5'd16 - total;
  assign placed   = {64'd0, in_chunk.bytes} << {shift, 3'b000};
  assign merged   = held | placed;
  assign out_free = !ent_valid || ent_ready;
  assign in_ready = running && out_free && !flushing;
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running     <= 1'b0;
      held        <= '0;
      fill        <= 4'd0;
      flushing    <= 1'b0;
      flush_close <= 1'b0;
      held_tid    <= '0;
      ent_valid   <= 1'b0;
      ent_data    <= '0;
      ent_bytes   <= 4'd0;
      ent_last    <= 1'b0;
      ent_close   <= 1'b0;
      ent_tid     <= '0;
    end else begin
      running <= 1'b1;

      if (ent_valid && ent_ready)
        ent_valid <= 1'b0;

      // tail after a full beat
      if (flushing && out_free) begin
        ent_valid <= 1'b1;
        ent_data  <= held[127:64];
        ent_bytes <= fill;
        ent_last  <= 1'b1;
        ent_close <= flush_close;
        ent_tid   <= held_tid;
        held      <= '0;
        fill      <= 4'd0;
        flushing  <= 1'b0;

      // full beat, remainder stays
      end else if (take && total > 5'd8) begin
        ent_valid   <= 1'b1;
        ent_data    <= merged[127:64];
        ent_bytes   <= 4'd8;
        ent_last    <= 1'b0;
        ent_close   <= 1'b0;
        ent_tid     <= in_tid;
        held        <= {merged[63:0], 64'd0};
        fill        <= 4'(total - 5'd8);
        held_tid    <= in_tid;
        flushing    <= in_finish;
        flush_close <= in_close;

      // last beat
      end else if (take && in_finish) begin
        ent_valid <= 1'b1;
        ent_data  <= merged[127:64];
        ent_bytes <= 4'(total);
        ent_last  <= 1'b1;
        ent_close <= in_close;
        ent_tid   <= in_tid;
        held      <= '0;
        fill      <= 4'd0;

      end else if (take) begin
        held     <= merged;
        fill     <= 4'(total);
        held_tid <= in_tid;
      end
    end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk)
    if (take && in_finish)
      assert (total != 5'd0) else $error("entry_gearbox: finish with no entry bytes");
`endif

endmodule
