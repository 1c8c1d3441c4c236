// ============================================================================
// rgmii_tx.sv : RGMII transmit pins through ODDRX1F
// ============================================================================

module rgmii_tx (
  input  logic       clk,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_byte,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // forwarded clock
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  // control, TX_EN then TX_EN xor TX_ER
  ODDRX1F control_out (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(tx_ctl));

  // data, low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_out (.SCLK(clk), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i+4]), .Q(txd[i]));
  end

endmodule
