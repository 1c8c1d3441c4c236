# ===========================================================================
# mdp.lpf : pins, I/O standards and clocks
# ===========================================================================

# ===========================================================================
# Oscillators, PLL outputs and board reset
# ===========================================================================

# upper-left PLL reference (core_clk)
LOCATE COMP "osc_125m_left"      SITE "B3"  ;
IOBUF  PORT "osc_125m_left"      IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "osc_125m_left" 125.000000 MHz;

# upper-right PLL reference (tx_clk)
LOCATE COMP "osc_125m_right"     SITE "B29" ;
IOBUF  PORT "osc_125m_right"     IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "osc_125m_right" 125.000000 MHz;

LOCATE COMP "board_reset_n"      SITE "D22" ;
IOBUF  PORT "board_reset_n"      IO_TYPE=LVCMOS25 PULLMODE=UP;

FREQUENCY NET "core_clk" 90.000000 MHz;
FREQUENCY NET "tx_clk" 125.000000 MHz;

# ===========================================================================
# Link 0, left bank 7 (link0_word_clk)
# ===========================================================================

# forwarded clock, PCLK pair
LOCATE COMP "link0_clk_p"        SITE "P6"  ;
IOBUF  PORT "link0_clk_p"        IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link0_clk_p" 300.000000 MHz;
FREQUENCY NET "link0_word_clk" 150.000000 MHz;

# data lanes
LOCATE COMP "link0_data_p[0]"    SITE "L7"  ;
LOCATE COMP "link0_data_p[1]"    SITE "N3"  ;
LOCATE COMP "link0_data_p[2]"    SITE "K5"  ;
LOCATE COMP "link0_data_p[3]"    SITE "K6"  ;
IOBUF  PORT "link0_data_p[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data_p[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data_p[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data_p[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back channel, true-LVDS A/B pair
LOCATE COMP "link0_back_p"       SITE "H6"  ;
IOBUF  PORT "link0_back_p"       IO_TYPE=LVDS;

# ===========================================================================
# Link 1, left bank 6 (link1_word_clk)
# ===========================================================================

# forwarded clock, PCLK pair
LOCATE COMP "link1_clk_p"        SITE "R7"  ;
IOBUF  PORT "link1_clk_p"        IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link1_clk_p" 300.000000 MHz;
FREQUENCY NET "link1_word_clk" 150.000000 MHz;

# data lanes
LOCATE COMP "link1_data_p[0]"    SITE "U6"  ;
LOCATE COMP "link1_data_p[1]"    SITE "R6"  ;
LOCATE COMP "link1_data_p[2]"    SITE "T4"  ;
LOCATE COMP "link1_data_p[3]"    SITE "V6"  ;
IOBUF  PORT "link1_data_p[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data_p[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data_p[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data_p[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back channel, true-LVDS A/B pair
LOCATE COMP "link1_back_p"       SITE "R4"  ;
IOBUF  PORT "link1_back_p"       IO_TYPE=LVDS;

# ===========================================================================
# Link 2, right bank 3 (link2_word_clk)
# ===========================================================================

# forwarded clock, PCLK pair
LOCATE COMP "link2_clk_p"        SITE "R26" ;
IOBUF  PORT "link2_clk_p"        IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link2_clk_p" 300.000000 MHz;
FREQUENCY NET "link2_word_clk" 150.000000 MHz;

# data lanes
LOCATE COMP "link2_data_p[0]"    SITE "U27" ;
LOCATE COMP "link2_data_p[1]"    SITE "R27" ;
LOCATE COMP "link2_data_p[2]"    SITE "T29" ;
LOCATE COMP "link2_data_p[3]"    SITE "V27" ;
IOBUF  PORT "link2_data_p[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data_p[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data_p[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data_p[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back channel, true-LVDS A/B pair
LOCATE COMP "link2_back_p"       SITE "R29" ;
IOBUF  PORT "link2_back_p"       IO_TYPE=LVDS;

# ===========================================================================
# Feed A ports, top bank 0 (tx_clk)
# ===========================================================================

# DRIVE is left at the device default. The Trellis bitstream sets it on 3.3 V
# pins only, so nextpnr would ignore it here with a warning.

# port A0
LOCATE COMP "feed_a_txc[0]"      SITE "A2"  ;
LOCATE COMP "feed_a_tx_ctl[0]"   SITE "A3"  ;
LOCATE COMP "feed_a_txd[0]"      SITE "A4"  ;
LOCATE COMP "feed_a_txd[1]"      SITE "A5"  ;
LOCATE COMP "feed_a_txd[2]"      SITE "D7"  ;
LOCATE COMP "feed_a_txd[3]"      SITE "C7"  ;
IOBUF  PORT "feed_a_txc[0]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_tx_ctl[0]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[0]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[1]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[2]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[3]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port A1
LOCATE COMP "feed_a_txc[1]"      SITE "F8"  ;
LOCATE COMP "feed_a_tx_ctl[1]"   SITE "E8"  ;
LOCATE COMP "feed_a_txd[4]"      SITE "D8"  ;
LOCATE COMP "feed_a_txd[5]"      SITE "C8"  ;
LOCATE COMP "feed_a_txd[6]"      SITE "B8"  ;
LOCATE COMP "feed_a_txd[7]"      SITE "A8"  ;
IOBUF  PORT "feed_a_txc[1]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_tx_ctl[1]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[4]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[5]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[6]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[7]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port A2
LOCATE COMP "feed_a_txc[2]"      SITE "C9"  ;
LOCATE COMP "feed_a_tx_ctl[2]"   SITE "A9"  ;
LOCATE COMP "feed_a_txd[8]"      SITE "F10" ;
LOCATE COMP "feed_a_txd[9]"      SITE "E10" ;
LOCATE COMP "feed_a_txd[10]"     SITE "D10" ;
LOCATE COMP "feed_a_txd[11]"     SITE "C10" ;
IOBUF  PORT "feed_a_txc[2]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_tx_ctl[2]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[8]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[9]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[10]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[11]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port A3, snapshot
LOCATE COMP "feed_a_txc[3]"      SITE "F11" ;
LOCATE COMP "feed_a_tx_ctl[3]"   SITE "E11" ;
LOCATE COMP "feed_a_txd[12]"     SITE "D11" ;
LOCATE COMP "feed_a_txd[13]"     SITE "C11" ;
LOCATE COMP "feed_a_txd[14]"     SITE "B11" ;
LOCATE COMP "feed_a_txd[15]"     SITE "A11" ;
IOBUF  PORT "feed_a_txc[3]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_tx_ctl[3]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[12]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[13]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[14]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_a_txd[15]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ===========================================================================
# Feed B ports, bottom bank 4 (tx_clk)
# ===========================================================================

# port B0
LOCATE COMP "feed_b_txc[0]"      SITE "AM28";
LOCATE COMP "feed_b_tx_ctl[0]"   SITE "AM29";
LOCATE COMP "feed_b_txd[0]"      SITE "AL28";
LOCATE COMP "feed_b_txd[1]"      SITE "AK28";
LOCATE COMP "feed_b_txd[2]"      SITE "AK32";
LOCATE COMP "feed_b_txd[3]"      SITE "AJ32";
IOBUF  PORT "feed_b_txc[0]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_tx_ctl[0]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[0]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[1]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[2]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[3]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port B1
LOCATE COMP "feed_b_txc[1]"      SITE "AM30";
LOCATE COMP "feed_b_tx_ctl[1]"   SITE "AL30";
LOCATE COMP "feed_b_txd[4]"      SITE "AK31";
LOCATE COMP "feed_b_txd[5]"      SITE "AJ31";
LOCATE COMP "feed_b_txd[6]"      SITE "AM31";
LOCATE COMP "feed_b_txd[7]"      SITE "AL32";
IOBUF  PORT "feed_b_txc[1]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_tx_ctl[1]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[4]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[5]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[6]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[7]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port B2
LOCATE COMP "feed_b_txc[2]"      SITE "AG28";
LOCATE COMP "feed_b_tx_ctl[2]"   SITE "AG29";
LOCATE COMP "feed_b_txd[8]"      SITE "AJ28";
LOCATE COMP "feed_b_txd[9]"      SITE "AH28";
LOCATE COMP "feed_b_txd[10]"     SITE "AH30";
LOCATE COMP "feed_b_txd[11]"     SITE "AG30";
IOBUF  PORT "feed_b_txc[2]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_tx_ctl[2]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[8]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[9]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[10]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[11]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# port B3, snapshot
LOCATE COMP "feed_b_txc[3]"      SITE "AK29";
LOCATE COMP "feed_b_tx_ctl[3]"   SITE "AK30";
LOCATE COMP "feed_b_txd[12]"     SITE "AH32";
LOCATE COMP "feed_b_txd[13]"     SITE "AG32";
LOCATE COMP "feed_b_txd[14]"     SITE "AJ29";
LOCATE COMP "feed_b_txd[15]"     SITE "AJ30";
IOBUF  PORT "feed_b_txc[3]"      IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_tx_ctl[3]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[12]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[13]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[14]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "feed_b_txd[15]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ===========================================================================
# Management receive, top bank 1 (mgmt_rx_clk)
# ===========================================================================

# receive clock, PCLK pin
LOCATE COMP "mgmt_rxc"           SITE "A18" ;
IOBUF  PORT "mgmt_rxc"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "mgmt_rxc" 125.000000 MHz;
FREQUENCY NET "mgmt_rx_clk" 125.000000 MHz;

LOCATE COMP "mgmt_rx_ctl"        SITE "C18" ;
LOCATE COMP "mgmt_rxd[0]"        SITE "D18" ;
LOCATE COMP "mgmt_rxd[1]"        SITE "F18" ;
LOCATE COMP "mgmt_rxd[2]"        SITE "A19" ;
LOCATE COMP "mgmt_rxd[3]"        SITE "B19" ;
IOBUF  PORT "mgmt_rx_ctl"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "mgmt_rxd[0]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "mgmt_rxd[1]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "mgmt_rxd[2]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "mgmt_rxd[3]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;

# ===========================================================================
# Management transmit, MDIO and PHY resets, top bank 1 (tx_clk)
# ===========================================================================

LOCATE COMP "mgmt_txc"           SITE "C19" ;
LOCATE COMP "mgmt_tx_ctl"        SITE "D19" ;
LOCATE COMP "mgmt_txd[0]"        SITE "E19" ;
LOCATE COMP "mgmt_txd[1]"        SITE "F19" ;
LOCATE COMP "mgmt_txd[2]"        SITE "A20" ;
LOCATE COMP "mgmt_txd[3]"        SITE "C20" ;
IOBUF  PORT "mgmt_txc"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_tx_ctl"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_txd[0]"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_txd[1]"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_txd[2]"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_txd[3]"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# MDIO relies on its board pull-up, the internal one only holds the idle level
LOCATE COMP "mgmt_mdc"           SITE "D20" ;
LOCATE COMP "mgmt_mdio"          SITE "F20" ;
IOBUF  PORT "mgmt_mdc"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mgmt_mdio"          IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

LOCATE COMP "phy_reset_n[0]"     SITE "A22" ;
LOCATE COMP "phy_reset_n[1]"     SITE "B22" ;
LOCATE COMP "phy_reset_n[2]"     SITE "C22" ;
IOBUF  PORT "phy_reset_n[0]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n[1]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n[2]"     IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
