// ============================================================================
// entry_skid.sv : skid buffer on an entry stream
// ============================================================================

module entry_skid #(
  parameter int WIDTH     = 77,
  parameter int COPIES    = 0,
  parameter int LAST_BIT  = 8,
  parameter int CLOSE_BIT = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             power_rst,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             copies_owed
);

  // Both the valid towards the consumer and the ready towards the producer
  // are flip-flops, so the route between the two units carries no logic. A
  // beat taken while the output is held waits in the spare register. The
  // ready stays low until the consumer is enabled, so that nothing is taken
  // before the consumer's own start-up has ended.
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             out_free;
  logic             out_take;
  logic             in_take;

  // ==========================================================================
  // Restart copies
  // ==========================================================================
  // After a power reset the output beat stays for COPIES takes, so the
  // consumer closes the restart entry that many times. The count follows the
  // power reset alone, so an entry stream restarted by a flush reset hands
  // the copies still owed to its own first entry.
  logic [4:0] copy_count;
  logic       copy_repeat;

  always_ff @(posedge clk or posedge power_rst)
    if (power_rst) begin
      copy_count  <= 5'(COPIES);
      copy_repeat <= (COPIES > 1);
      copies_owed <= (COPIES > 0);
    end else if (out_take && copies_owed) begin
      copy_count  <= copy_count - 5'd1;
      copy_repeat <= (copy_count > 5'd2);
      copies_owed <= (copy_count > 5'd1);
    end

  // ==========================================================================
  // Skid
  // ==========================================================================
  assign out_take = out_valid && out_ready;
  assign out_free = !out_valid || (out_ready && !copy_repeat);
  assign in_take  = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid   <= spare_valid || in_take;
        spare_valid <= 1'b0;
      end else if (in_take) begin
        spare_valid <= 1'b1;
      end
      in_ready <= enable && (out_free || (!spare_valid && !in_take));
    end

  always_ff @(posedge clk) begin
    if (out_free)
      out_data <= spare_valid ? spare_data : in_data;
    if (!out_free && in_take)
      spare_data <= in_data;
  end

  if (COPIES < 0 || COPIES > 31) begin : g_copies_check
    $error("entry_skid: COPIES must be 0 to 31");
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Skid checks
  // ==========================================================================
  logic             held_q;
  logic [WIDTH-1:0] held_data;
  int               in_flight;
  logic             entry_start;
  logic             power_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_q      <= 1'b0;
      held_data   <= '0;
      in_flight   <= 0;
      entry_start <= 1'b1;
    end else begin
      held_q    <= out_valid && (!out_ready || copy_repeat);
      held_data <= out_data;
      in_flight <= in_flight + (in_take ? 1 : 0) - ((out_valid && out_free) ? 1 : 0);
      if (out_valid && out_free)
        entry_start <= out_data[LAST_BIT];

      assert (!(in_take && spare_valid))
        else $error("entry_skid: beat taken while the spare register is full");
      if (held_q)
        assert (out_valid && out_data == held_data)
          else $error("entry_skid: output beat changed before it was taken");
      assert (in_flight == (out_valid ? 1 : 0) + (spare_valid ? 1 : 0))
        else $error("entry_skid: %0d beats held, %0d taken and not passed on",
                    (out_valid ? 1 : 0) + (spare_valid ? 1 : 0), in_flight);

      // A beat repeated for the restart copies must be a whole entry that
      // closes its datagram, or the copies would repeat part of an entry.
      if (out_valid && copies_owed)
        assert (entry_start && out_data[LAST_BIT] && out_data[CLOSE_BIT])
          else $error("entry_skid: restart copy of a beat that is not a whole closing entry");
    end

  // first entry after a power reset, where copies are owed
  always_ff @(posedge clk or posedge power_rst)
    if (power_rst) power_first <= (COPIES > 0);
    else if (power_first && out_valid) begin
      power_first <= 1'b0;
      assert (out_data[LAST_BIT] && out_data[CLOSE_BIT])
        else $error("entry_skid: first entry after a power reset is not a single closing beat");
    end
`endif

endmodule
