// ============================================================================
// validator_queue.sv : event queue with registered output
// ============================================================================

module validator_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             almost_full,
  output logic             full,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [AW-1:0]    write_ptr;
  logic [AW-1:0]    read_ptr;
  logic [AW:0]      count;
  logic [AW:0]      count_next;
  logic             load;

  // ==========================================================================
  // Storage
  // ==========================================================================
  always_ff @(posedge clk)
    if (push)
      store[write_ptr] <= push_data;

  // ==========================================================================
  // Pointers and output register
  // ==========================================================================
  assign load       = count != '0 && (!out_valid || out_ready);
  assign count_next = count + (AW+1)'(push) - (AW+1)'(load);
  assign full       = count == (AW+1)'(DEPTH) && !load;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count       <= '0;
      almost_full <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + AW'(1);
      if (load)
        read_ptr <= read_ptr + AW'(1);
      count       <= count_next;
      almost_full <= count_next >= (AW+1)'(DEPTH - 2);

      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load)
      out_data <= store[read_ptr];

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      assert (!(push && full))
        else $error("validator_queue: push into a full queue");
`endif

endmodule
