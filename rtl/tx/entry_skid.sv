// ============================================================================
// entry_skid.sv : skid buffer on an entry stream
// ============================================================================

module entry_skid #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both the valid towards the consumer and the ready towards the producer
  // are flip-flops, so the route between the two units carries no logic. A
  // beat taken while the output is held waits in the spare register. The
  // ready stays low until the consumer is enabled, so that nothing is taken
  // before the consumer's own start-up has ended.
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             out_free;
  logic             in_take;

  assign out_free = !out_valid || out_ready;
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

`ifndef SYNTHESIS
  // ==========================================================================
  // Skid checks
  // ==========================================================================
  logic             held_q;
  logic [WIDTH-1:0] held_data;
  int               in_flight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_q    <= 1'b0;
      held_data <= '0;
      in_flight <= 0;
    end else begin
      held_q    <= out_valid && !out_ready;
      held_data <= out_data;
      in_flight <= in_flight + (in_take ? 1 : 0) - ((out_valid && out_ready) ? 1 : 0);

      assert (!(in_take && spare_valid))
        else $error("entry_skid: beat taken while the spare register is full");
      if (held_q)
        assert (out_valid && out_data == held_data)
          else $error("entry_skid: output beat changed before it was taken");
      assert (in_flight == (out_valid ? 1 : 0) + (spare_valid ? 1 : 0))
        else $error("entry_skid: %0d beats held, %0d taken and not passed on",
                    (out_valid ? 1 : 0) + (spare_valid ? 1 : 0), in_flight);
    end
`endif

endmodule
