# ===========================================================================
# clocks.lpf : clock constraints of the release image
# ===========================================================================

# oscillators and PLL outputs
FREQUENCY PORT "osc_125m_left" 125.000000 MHz;
FREQUENCY PORT "osc_125m_right" 125.000000 MHz;
FREQUENCY NET "core_clk" 90.000000 MHz;
FREQUENCY NET "tx_clk" 125.000000 MHz;

# link word clocks
FREQUENCY PORT "link0_clk_p" 300.000000 MHz;
FREQUENCY NET "link0_word_clk" 150.000000 MHz;
FREQUENCY PORT "link1_clk_p" 300.000000 MHz;
FREQUENCY NET "link1_word_clk" 150.000000 MHz;
FREQUENCY PORT "link2_clk_p" 300.000000 MHz;
FREQUENCY NET "link2_word_clk" 150.000000 MHz;

# management receive clock
FREQUENCY PORT "mgmt_rxc" 125.000000 MHz;
FREQUENCY NET "mgmt_rx_clk" 125.000000 MHz;
