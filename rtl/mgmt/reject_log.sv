// ============================================================================
// reject_log.sv : ring of the last 512 rejected records
// ============================================================================

module reject_log (
  input  logic          clk,
  input  logic          rst,
  input  logic          rej_valid [3],
  input  mdp_pkg::reject_t rej    [3],
  output logic [31:0]   total,           // entries written since reset
  input  logic [8:0]    read_entry,
  input  logic          read_enable,
  output logic [159:0]  read_data        // one cycle after read_enable, then held
);

  import mdp_pkg::*;

  // ==========================================================================
  // One holding register per channel; each channel logs at most once per slot
  // ==========================================================================
  // A packed array, so the three entries are not padded to four.
  logic            held [3];
  reject_t [2:0]   held_entry;
  logic [1:0] pick;
  logic       any;

  always_comb begin
    any  = 1'b0;
    pick = 2'd0;
    for (int n = 2; n >= 0; n--)
      if (held[n]) begin
        any  = 1'b1;
        pick = 2'(n);
      end
  end

  // A write waits a cycle when the read addresses its slot, because the
  // block RAM gives no defined data on such a collision. Entries arrive at
  // most once every eight cycles per channel, so the held entries still
  // drain before the next one of their channel.
  logic write;

  assign write = any && !(read_enable && read_entry == total[8:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 0; n < 3; n++) held[n] <= 1'b0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        if (write && pick == 2'(n)) held[n] <= 1'b0;
        if (rej_valid[n])           held[n] <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    for (int n = 0; n < 3; n++)
      if (rej_valid[n]) held_entry[n] <= rej[n];

  // ==========================================================================
  // Log RAM
  // ==========================================================================
  (* no_rw_check *)
  logic [159:0] entries [512];

  always_ff @(posedge clk)
    if (write) entries[total[8:0]] <= held_entry[pick];

  always_ff @(posedge clk)
    if (read_enable) read_data <= entries[read_entry];

  always_ff @(posedge clk or posedge rst)
    if (rst)        total <= '0;
    else if (write) total <= total + 32'd1;

endmodule
