// ============================================================================
// rgmii_rx.sv : RGMII receive, double-data-rate capture
// ============================================================================

module rgmii_rx (
  input  logic       clk,          // RXC, delayed inside the PHY
  input  logic       rst,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       data_valid,
  output logic       data_error,
  output logic [7:0] data
);

  logic [4:0] rise;
  logic [4:0] fall;
  logic [4:0] delayed;

  // The input delay matches the clock tree's insertion delay, so the PHY's
  // centred data stays centred at the capture flops.
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : capture
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) align (
      .A(bit_index == 4 ? rx_ctl : rxd[bit_index % 4]),
      .Z(delayed[bit_index]));

    IDDRX1F ddr (
      .D    (delayed[bit_index]),
      .SCLK (clk),
      .RST  (rst),
      .Q0   (rise[bit_index]),
      .Q1   (fall[bit_index]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data       <= '0;
    end else begin
      data_valid <= rise[4];
      data_error <= rise[4] ^ fall[4];
      data       <= {fall[3:0], rise[3:0]};
    end

endmodule
