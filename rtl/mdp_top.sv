// ============================================================================
// mdp_top.sv : market-data publisher top level
// ============================================================================

module mdp_top #(
  parameter bit PASS_THROUGH = 1'b0
) (
  // oscillator, to the upper-left and upper-right PLLs
  input  logic        osc_125m_left,
  input  logic        osc_125m_right,
  input  logic        board_reset_n,

  // link 0, left bank 7
  input  logic        link0_clk_p,
  input  logic [3:0]  link0_data_p,
  output logic        link0_back_p,

  // link 1, left bank 6
  input  logic        link1_clk_p,
  input  logic [3:0]  link1_data_p,
  output logic        link1_back_p,

  // link 2, right bank 3
  input  logic        link2_clk_p,
  input  logic [3:0]  link2_data_p,
  output logic        link2_back_p,

  // feed A ports, top bank 0 (index 3 is the snapshot port)
  output logic [3:0]  feed_a_txc,
  output logic [3:0]  feed_a_tx_ctl,
  output logic [15:0] feed_a_txd,

  // feed B ports, bottom bank 4
  output logic [3:0]  feed_b_txc,
  output logic [3:0]  feed_b_tx_ctl,
  output logic [15:0] feed_b_txd,

  // management RGMII, top bank 1
  input  logic        mgmt_rxc,
  input  logic        mgmt_rx_ctl,
  input  logic [3:0]  mgmt_rxd,
  output logic        mgmt_txc,
  output logic        mgmt_tx_ctl,
  output logic [3:0]  mgmt_txd,
  output logic        mgmt_mdc,
  inout  wire         mgmt_mdio,
  output logic [2:0]  phy_reset_n
);

endmodule
