# ============================================================================
# link_rx_timing.lpf : harness pins and clocks, a third above the targets
# ============================================================================

# ============================================================================
# Link pins, as link 0 in bank 7
# ============================================================================
LOCATE COMP "pin_clk"     SITE "P6" ;
LOCATE COMP "pin_data[0]" SITE "L7" ;
LOCATE COMP "pin_data[1]" SITE "N3" ;
LOCATE COMP "pin_data[2]" SITE "K5" ;
LOCATE COMP "pin_data[3]" SITE "K6" ;
LOCATE COMP "pin_back"    SITE "H6" ;
IOBUF PORT "pin_clk"      IO_TYPE=LVDS DIFFRESISTOR=100 ;
IOBUF PORT "pin_data[0]"  IO_TYPE=LVDS DIFFRESISTOR=100 ;
IOBUF PORT "pin_data[1]"  IO_TYPE=LVDS DIFFRESISTOR=100 ;
IOBUF PORT "pin_data[2]"  IO_TYPE=LVDS DIFFRESISTOR=100 ;
IOBUF PORT "pin_data[3]"  IO_TYPE=LVDS DIFFRESISTOR=100 ;
IOBUF PORT "pin_back"     IO_TYPE=LVDS ;

# ============================================================================
# Harness pins, bank 2
# ============================================================================
LOCATE COMP "core_clk"    SITE "P27" ;
LOCATE COMP "control[0]"  SITE "C29" ;
LOCATE COMP "control[1]"  SITE "C30" ;
LOCATE COMP "control[2]"  SITE "C31" ;
LOCATE COMP "control[3]"  SITE "C32" ;
LOCATE COMP "control[4]"  SITE "D29" ;
LOCATE COMP "digest"      SITE "D30" ;
IOBUF PORT "core_clk"     IO_TYPE=LVCMOS25 ;
IOBUF PORT "control[0]"   IO_TYPE=LVCMOS25 ;
IOBUF PORT "control[1]"   IO_TYPE=LVCMOS25 ;
IOBUF PORT "control[2]"   IO_TYPE=LVCMOS25 ;
IOBUF PORT "control[3]"   IO_TYPE=LVCMOS25 ;
IOBUF PORT "control[4]"   IO_TYPE=LVCMOS25 ;
IOBUF PORT "digest"       IO_TYPE=LVCMOS25 ;

# ============================================================================
# Clocks: 400, 200 and 120 MHz against 300, 150 and 90 MHz
# ============================================================================
FREQUENCY PORT "pin_clk"  400.000000 MHz ;
FREQUENCY PORT "core_clk" 120.000000 MHz ;
