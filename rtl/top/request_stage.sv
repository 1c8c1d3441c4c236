// ============================================================================
// request_stage.sv : registered request beside a validator
// ============================================================================

module request_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // requester side, all flip-flops at the far unit
  input  logic             request_valid,
  input  logic [WIDTH-1:0] request_data,
  output logic             request_taken,

  // validator side
  output logic             stage_valid,
  output logic [WIDTH-1:0] stage_data,
  input  logic             stage_ready
);

  // The requester holds its valid until it has seen the registered take,
  // which is two or three cycles after the validator took the request. The
  // stage is therefore spent from the take until the requester drops its
  // valid, and offers nothing in between. A skid buffer would offer the
  // held request a second time.
  logic take;
  logic spent;

  assign take = stage_valid && stage_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid   <= 1'b0;
      spent         <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      stage_valid   <= request_valid && !take && !spent;
      spent         <= take || (spent && request_valid);
      request_taken <= take;
    end

  always_ff @(posedge clk)
    stage_data <= request_data;

`ifndef SYNTHESIS
  // ==========================================================================
  // Take rule
  // ==========================================================================
  // Every take must answer a request that has not been taken yet, one per
  // rise of the requester's valid, and the requester must hold its data
  // while its valid is high, because the stage copies it every cycle.
  logic             valid_before;
  logic             owed;
  logic [WIDTH-1:0] data_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_before <= 1'b0;
      owed         <= 1'b0;
      data_before  <= '0;
    end else begin
      valid_before <= request_valid;
      owed         <= (owed && !take) || (request_valid && !valid_before);
      data_before  <= request_data;
      assert (!(take && !owed))
        else $error("request_stage: request taken twice");
      if (request_valid && valid_before)
        assert (request_data == data_before)
          else $error("request_stage: request data changed while valid");
    end
`endif

endmodule
