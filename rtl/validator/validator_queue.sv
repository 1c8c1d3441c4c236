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
  logic             almost_full_next;
  logic             push_q;
  logic [WIDTH-1:0] push_data_q;

  // ==========================================================================
  // Push register
  // ==========================================================================
  // The pushes come from stages spread along the validator's block RAM row,
  // so they are registered before the count and the storage, which costs
  // every event one cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) push_q <= 1'b0;
    else     push_q <= push;

  always_ff @(posedge clk)
    push_data_q <= push_data;

  // ==========================================================================
  // Storage
  // ==========================================================================
  always_ff @(posedge clk)
    if (push_q)
      store[write_ptr] <= push_data_q;

  // ==========================================================================
  // Pointers and output register
  // ==========================================================================
  assign load       = count != '0 && (!out_valid || out_ready);
  assign count_next = count + (AW+1)'(push_q) - (AW+1)'(load);
  assign full       = count == (AW+1)'(DEPTH) && !load;

  // The mark counts the push in the register too, so it asserts at the same
  // number of entries as without the register. The late push only selects
  // between two compares of the early sum.
  assign almost_full_next = push ? count_next >= (AW+1)'(DEPTH - 3)
                                 : count_next >= (AW+1)'(DEPTH - 2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count       <= '0;
      almost_full <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      if (push_q)
        write_ptr <= write_ptr + AW'(1);
      if (load)
        read_ptr <= read_ptr + AW'(1);
      count       <= count_next;
      almost_full <= almost_full_next;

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
      assert (!(push_q && full))
        else $error("validator_queue: push into a full queue");
`endif

endmodule
