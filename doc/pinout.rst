.. ===========================================================================
.. pinout.rst : pin and bank plan of the publisher
.. ===========================================================================

==================
Pin and Bank Plan
==================

1. Device
=========

The publisher is one LFE5U-85F in the CABGA756 package, speed grade 8. The
place-and-route flow passes the device options below to nextpnr-ecp5, one per
line of flow/nextpnr_device.txt.

===============  =====================================
Item             Value
===============  =====================================
device           LFE5U-85F
package          CABGA756
speed grade      8
nextpnr options  --85k --package CABGA756 --speed 8
===============  =====================================

Pin names, banks, pad sites and pin functions are taken from the Trellis
package database of the device (iodb.json, package CABGA756). A pad site is
written as the Lattice PIO name: side (PL, PR, PT, PB), row or column, and PIO
letter.

2. Bank Plan
============

Every bank in use is powered at 2.5 V and carries LVCMOS25 or LVDS only. The
links sit on the side banks, the A feed ports and the management port on top,
and the B feed ports on the bottom. Bank 8 is left to configuration. The table
counts both pins of a differential pair.

====  ======  ====  ====  =====  ==========================================================
Bank  Side    Pins  Used  VCCIO  Use
====  ======  ====  ====  =====  ==========================================================
0     top     56    25    2.5 V  feed A0 to A3, oscillator to the upper-left PLL
1     top     48    19    2.5 V  management RGMII, MDC and MDIO, PHY resets, board reset,
                                 oscillator to the upper-right PLL
2     right   48    0     2.5 V  spare
3     right   64    12    2.5 V  link 2
4     bottom  24    24    2.5 V  feed B0 to B3, full
6     left    64    12    2.5 V  link 1
7     left    48    12    2.5 V  link 0
8     bottom  13    0     flash  configuration, not used by the design
====  ======  ====  ====  =====  ==========================================================

The design uses 104 of the 365 package I/O (86 ports, 18 of them differential).

3. Port Assignment
==================

3.1 Links
---------

Each link has five LVDS input pairs (the forwarded clock and four data lanes)
and one LVDS output pair (the back channel), all in one bank. The forwarded
clock enters on the true pin of a PCLK pair, which has the dedicated route to
the edge-clock synchronizer of its bank. The lanes occupy the four pairs
closest to the clock pair, inside the DQS group that contains it (LDQ41 for
link 0, LDQ53 for links 1 and 2). The back channel uses the A/B pair of the
same group, because only A/B pairs of banks 2, 3, 6 and 7 have the true-LVDS
output driver. The second PCLK pair of each link bank and the VREF pins are
left free.

Every LVDS input uses the on-chip 100-ohm differential termination
(DIFFRESISTOR=100), which exists on the side banks only. The design names the
P side only and nextpnr places the N side on the complementary pin given in
the table.

3.2 Feed ports
--------------

A feed port drives six LVCMOS25 pins: TXC, TX_CTL and TXD[3:0], placed on
consecutive PIOs in that order. Port n of a side uses feed_x_txc[n],
feed_x_tx_ctl[n] and feed_x_txd[4n+3:4n], and port 3 is the snapshot port.
The A ports are spread over bank 0 with one free pair between neighbouring
ports. Bank 4 has exactly 24 pins, so the B ports fill it with no spare and
their simultaneous switching is budgeted in section 4.

Every RGMII output has SLEWRATE=SLOW. DRIVE is not written, because the
Trellis bitstream can set it on 3.3 V pins only, and the pins take the device
default.

3.3 Management port
-------------------

The management RGMII receive clock (mgmt_rxc) is on PCLKT1_0, a clock-capable
pin of bank 1, with the five receive inputs on the next PIOs. The transmit
group, MDC and MDIO, the three PHY resets and the board reset follow in
column order. MDIO needs a pull-up on the board, and the internal pull-up only
holds its idle level. The board reset input has the internal pull-up.

3.4 Oscillator
--------------

The 125 MHz board oscillator is fanned out to two dedicated PLL reference
inputs. Pin B3 (ULC_GPLL1T_IN, bank 0) feeds the upper-left PLL for core_clk,
and pin B29 (URC_GPLL1T_IN, bank 1) feeds the upper-right PLL for tx_clk. Both
pins appear as direct inputs of the reference multiplexer of their PLL in the
Trellis tile database (PLL0_UL and PLL0_UR). Their complementary pins (B4 and
B30) stay unused.

3.5 Port table
--------------

The table gives every port of mdp_top with its pin. The N pin column names the
complementary pin of a differential pair.

================  ====  ======  ====  ========  =====  ===========  ========================================
Port              Pin   Site    Bank  Standard  N pin  Termination  Reason
================  ====  ======  ====  ========  =====  ===========  ========================================
osc_125m_left     B3    PT4A    0     LVCMOS25  -      none         ULC_GPLL1T_IN, upper-left PLL reference
osc_125m_right    B29   PT121A  1     LVCMOS25  -      none         URC_GPLL1T_IN, upper-right PLL reference
board_reset_n     D22   PT89B   1     LVCMOS25  -      none         board reset, internal pull-up
link0_clk_p       P6    PL44C   7     LVDS      P7     100 ohm      PCLKT7_0, edge-clock input
link0_data_p[0]   L7    PL41C   7     LVDS      L6     100 ohm      lane 0, beside the clock pair
link0_data_p[1]   N3    PL41A   7     LVDS      N4     100 ohm      lane 1, beside the clock pair
link0_data_p[2]   K5    PL38C   7     LVDS      L4     100 ohm      lane 2, beside the clock pair
link0_data_p[3]   K6    PL38A   7     LVDS      K7     100 ohm      lane 3, beside the clock pair
link0_back_p      H6    PL35A   7     LVDS      H5     none         true-LVDS output, A/B pair
link1_clk_p       R7    PL47C   6     LVDS      T7     100 ohm      PCLKT6_0, edge-clock input
link1_data_p[0]   U6    PL50C   6     LVDS      U7     100 ohm      lane 0, beside the clock pair
link1_data_p[1]   R6    PL50A   6     LVDS      T6     100 ohm      lane 1, beside the clock pair
link1_data_p[2]   T4    PL53C   6     LVDS      U5     100 ohm      lane 2, beside the clock pair
link1_data_p[3]   V6    PL56C   6     LVDS      V7     100 ohm      lane 3, beside the clock pair
link1_back_p      R4    PL53A   6     LVDS      T5     none         true-LVDS output, A/B pair
link2_clk_p       R26   PR47C   3     LVDS      T26    100 ohm      PCLKT3_0, edge-clock input
link2_data_p[0]   U27   PR50C   3     LVDS      U26    100 ohm      lane 0, beside the clock pair
link2_data_p[1]   R27   PR50A   3     LVDS      T27    100 ohm      lane 1, beside the clock pair
link2_data_p[2]   T29   PR53C   3     LVDS      U28    100 ohm      lane 2, beside the clock pair
link2_data_p[3]   V27   PR56C   3     LVDS      V26    100 ohm      lane 3, beside the clock pair
link2_back_p      R29   PR53A   3     LVDS      T28    none         true-LVDS output, A/B pair
feed_a_txc[0]     A2    PT6A    0     LVCMOS25  -      none         port A0 clock, heads its group
feed_a_tx_ctl[0]  A3    PT6B    0     LVCMOS25  -      none         port A0 control
feed_a_txd[0]     A4    PT9A    0     LVCMOS25  -      none         port A0 data bit 0
feed_a_txd[1]     A5    PT9B    0     LVCMOS25  -      none         port A0 data bit 1
feed_a_txd[2]     D7    PT11A   0     LVCMOS25  -      none         port A0 data bit 2
feed_a_txd[3]     C7    PT11B   0     LVCMOS25  -      none         port A0 data bit 3
feed_a_txc[1]     F8    PT15A   0     LVCMOS25  -      none         port A1 clock, heads its group
feed_a_tx_ctl[1]  E8    PT15B   0     LVCMOS25  -      none         port A1 control
feed_a_txd[4]     D8    PT18A   0     LVCMOS25  -      none         port A1 data bit 0
feed_a_txd[5]     C8    PT18B   0     LVCMOS25  -      none         port A1 data bit 1
feed_a_txd[6]     B8    PT20A   0     LVCMOS25  -      none         port A1 data bit 2
feed_a_txd[7]     A8    PT20B   0     LVCMOS25  -      none         port A1 data bit 3
feed_a_txc[2]     C9    PT24A   0     LVCMOS25  -      none         port A2 clock, heads its group
feed_a_tx_ctl[2]  A9    PT24B   0     LVCMOS25  -      none         port A2 control
feed_a_txd[8]     F10   PT27A   0     LVCMOS25  -      none         port A2 data bit 0
feed_a_txd[9]     E10   PT27B   0     LVCMOS25  -      none         port A2 data bit 1
feed_a_txd[10]    D10   PT29A   0     LVCMOS25  -      none         port A2 data bit 2
feed_a_txd[11]    C10   PT29B   0     LVCMOS25  -      none         port A2 data bit 3
feed_a_txc[3]     F11   PT33A   0     LVCMOS25  -      none         port A3 clock, heads its group
feed_a_tx_ctl[3]  E11   PT33B   0     LVCMOS25  -      none         port A3 control
feed_a_txd[12]    D11   PT36A   0     LVCMOS25  -      none         port A3 data bit 0
feed_a_txd[13]    C11   PT36B   0     LVCMOS25  -      none         port A3 data bit 1
feed_a_txd[14]    B11   PT38A   0     LVCMOS25  -      none         port A3 data bit 2
feed_a_txd[15]    A11   PT38B   0     LVCMOS25  -      none         port A3 data bit 3
feed_b_txc[0]     AM28  PB96A   4     LVCMOS25  -      none         port B0 clock, heads its group
feed_b_tx_ctl[0]  AM29  PB96B   4     LVCMOS25  -      none         port B0 control
feed_b_txd[0]     AL28  PB98A   4     LVCMOS25  -      none         port B0 data bit 0
feed_b_txd[1]     AK28  PB98B   4     LVCMOS25  -      none         port B0 data bit 1
feed_b_txd[2]     AK32  PB101A  4     LVCMOS25  -      none         port B0 data bit 2
feed_b_txd[3]     AJ32  PB101B  4     LVCMOS25  -      none         port B0 data bit 3
feed_b_txc[1]     AM30  PB103A  4     LVCMOS25  -      none         port B1 clock, heads its group
feed_b_tx_ctl[1]  AL30  PB103B  4     LVCMOS25  -      none         port B1 control
feed_b_txd[4]     AK31  PB105A  4     LVCMOS25  -      none         port B1 data bit 0
feed_b_txd[5]     AJ31  PB105B  4     LVCMOS25  -      none         port B1 data bit 1
feed_b_txd[6]     AM31  PB107A  4     LVCMOS25  -      none         port B1 data bit 2
feed_b_txd[7]     AL32  PB107B  4     LVCMOS25  -      none         port B1 data bit 3
feed_b_txc[2]     AG28  PB110A  4     LVCMOS25  -      none         port B2 clock, heads its group
feed_b_tx_ctl[2]  AG29  PB110B  4     LVCMOS25  -      none         port B2 control
feed_b_txd[8]     AJ28  PB112A  4     LVCMOS25  -      none         port B2 data bit 0
feed_b_txd[9]     AH28  PB112B  4     LVCMOS25  -      none         port B2 data bit 1
feed_b_txd[10]    AH30  PB114A  4     LVCMOS25  -      none         port B2 data bit 2
feed_b_txd[11]    AG30  PB114B  4     LVCMOS25  -      none         port B2 data bit 3
feed_b_txc[3]     AK29  PB116A  4     LVCMOS25  -      none         port B3 clock, heads its group
feed_b_tx_ctl[3]  AK30  PB116B  4     LVCMOS25  -      none         port B3 control
feed_b_txd[12]    AH32  PB119A  4     LVCMOS25  -      none         port B3 data bit 0
feed_b_txd[13]    AG32  PB119B  4     LVCMOS25  -      none         port B3 data bit 1
feed_b_txd[14]    AJ29  PB121A  4     LVCMOS25  -      none         port B3 data bit 2
feed_b_txd[15]    AJ30  PB121B  4     LVCMOS25  -      none         port B3 data bit 3
mgmt_rxc          A18   PT71A   1     LVCMOS25  -      none         PCLKT1_0, clock-capable pin
mgmt_rx_ctl       C18   PT71B   1     LVCMOS25  -      none         receive control, next to RXC
mgmt_rxd[0]       D18   PT74A   1     LVCMOS25  -      none         receive data bit 0
mgmt_rxd[1]       F18   PT74B   1     LVCMOS25  -      none         receive data bit 1
mgmt_rxd[2]       A19   PT76A   1     LVCMOS25  -      none         receive data bit 2
mgmt_rxd[3]       B19   PT76B   1     LVCMOS25  -      none         receive data bit 3
mgmt_txc          C19   PT78A   1     LVCMOS25  -      none         transmit clock, heads its group
mgmt_tx_ctl       D19   PT78B   1     LVCMOS25  -      none         transmit control
mgmt_txd[0]       E19   PT80A   1     LVCMOS25  -      none         transmit data bit 0
mgmt_txd[1]       F19   PT80B   1     LVCMOS25  -      none         transmit data bit 1
mgmt_txd[2]       A20   PT83A   1     LVCMOS25  -      none         transmit data bit 2
mgmt_txd[3]       C20   PT83B   1     LVCMOS25  -      none         transmit data bit 3
mgmt_mdc          D20   PT85A   1     LVCMOS25  -      none         MDIO clock
mgmt_mdio         F20   PT85B   1     LVCMOS25  -      none         MDIO data, board pull-up
phy_reset_n[0]    A22   PT87A   1     LVCMOS25  -      none         feed A PHY reset
phy_reset_n[1]    B22   PT87B   1     LVCMOS25  -      none         feed B PHY reset
phy_reset_n[2]    C22   PT89A   1     LVCMOS25  -      none         management PHY reset
================  ====  ======  ====  ========  =====  ===========  ========================================

4. Simultaneous Switching in Bank 4
===================================

All 24 pins of bank 4 are RGMII outputs on tx_clk. TXC and the data pins of
the four ports change on the same tx_clk edges, so in the worst cycle all 24
outputs switch in one direction together. Bank 4 holds no input, so the noise
reaches only the quiet outputs and, through them, the PHY inputs. The budget
below uses a lumped ground-bounce estimate. Figures marked (A) are assumed
here and are not taken from a data sheet. The supply and ground balls of the
bank are not in the Trellis database, so their number is assumed too.

=======================================================  ==============  ==============
Quantity                                                 SLEWRATE=SLOW   SLEWRATE=FAST
=======================================================  ==============  ==============
driver impedance at the default drive (A)                40 ohm          40 ohm
board trace impedance (A)                                50 ohm          50 ohm
current step per output, 2.5 V / 90 ohm                  27.8 mA         27.8 mA
edge time, 10 to 90 % (A)                                1.5 ns          0.6 ns
dI/dt per output                                         18.5 mA/ns      46.3 mA/ns
outputs switching together                               24              24
total dI/dt                                              444 mA/ns       1,111 mA/ns
return inductance, four 1 nH paths in parallel (A)       0.25 nH         0.25 nH
ground bounce, L x dI/dt                                 111 mV          278 mV
=======================================================  ==============  ==============

The allowance for ground bounce is half of the low-level noise margin at the
PHY input. That margin is the 0.7 V VIL maximum of 2.5 V LVCMOS (JEDEC
JESD8-5) less an output low level of 0.2 V into a CMOS input (A), so 0.5 V,
and the allowance is 250 mV. The other half is kept for crosstalk and
reflections. With slow edges the estimate is 111 mV, which leaves 139 mV. Fast
edges give 278 mV and exceed the allowance, which is why every feed output is
set to SLEWRATE=SLOW. The bounce also moves the threshold crossing of a
switching edge by about 111 mV / 1.3 V/ns = 85 ps, which the RGMII skew budget
in the interface budgets absorbs.

No staggering is used. If the board simulation with the device IBIS model
exceeds the allowance, ports B2 and B3 can be launched from a second output of
the transmit PLL shifted by 1 ns, which halves the outputs switching together
and adds 1 ns to the A/B start skew of those pairs (the bound is 16 ns). Slow
edges may exceed the 0.75 ns rise time (20 to 80 %) that the RGMII
specification (Reduced Gigabit Media Independent Interface, version 2.0) gives
for a transmitter. The same simulation decides this, and SLEWRATE is a
constraint-only change.

5. Pin-Plan Check
=================

scripts/check_pins.py compares constraints/mdp.lpf, flow/nextpnr_device.txt,
the tables of this document and of the clock plan, the port list of
rtl/mdp_top.sv and the Trellis package database (TRELLIS_DB, or
/usr/local/share/trellis/database). It checks that every port has a LOCATE and
an IO_TYPE, that every pin exists in CABGA756 and lies in the documented and
planned bank, that no pin or N pin is used twice, that no configuration pin is
used, that clock ports are on PCLK true pins and the oscillator inputs on the
PLL reference pins, that back-channel outputs are true-LVDS A/B pairs of
banks 2, 3, 6 or 7, that DIFFRESISTOR appears only on side-bank LVDS inputs,
that every FREQUENCY line matches the clock table, that links 0 and 1 use
different left CLKDIVF cells, and that the device options are exactly
--85k --package CABGA756 --speed 8. An unparsed line or a missing database is
a failure. The check ends with a line of the form
"pin check: N passed, M failed".

tests/test_check_pins.py runs the check on the repository files, where it must
pass, and on the bad inputs in tests/cases/pins/, each applied to a temporary
copy, where it must fail with the stated message. Every case below was seen
to fail.

===================  ==========================================================  ==============
Case                 Change to a copy of the inputs                              Result
===================  ==========================================================  ==============
wrong_bank           link0_data_p[0] moved from L7 to P2 (bank 6)                7 failed
clock_not_pclk       link2_clk_p moved from R26 to P31, not a PCLK pin           5 failed
frequency_changed    FREQUENCY NET core_clk set to 95 MHz                        1 failed
speed_changed        --speed 8 changed to --speed 6                              2 failed
locate_missing       LOCATE of feed_b_txd[7] removed                             2 failed
unknown_line         statement BANK 4 VCCIO 3.3 V added                          1 failed
back_not_true_lvds   link0_back_p moved from H6 to C4, a C/D pair                4 failed
pin_twice            feed_a_txd[15] moved onto B11, the pin of feed_a_txd[14]    3 failed
drive_on_2v5         DRIVE=8 added to feed_b_txc[0]                              1 failed
database_missing     TRELLIS_DB set to a path with no database                   1 failed
===================  ==========================================================  ==============

On the repository files the check closed with "pin check: 2243 passed,
0 failed", and pytest ran the twelve tests of tests/test_check_pins.py with
all passing (the real files and the ten cases above, plus the case count).

6. Place-and-Route Sanity Run
=============================

The pin plan was placed and routed once with a throwaway design that has the
frozen port list of mdp_top and the clock and I/O primitives of the plan: both
PLLs with the settings of the clock plan, ECLKSYNCB, CLKDIVF and four IDDRX2F
cells per link (with the edge-clock bridge on link 1), a register driving each
back channel, ODDRX1F cells on every RGMII output, a DCCA and IDDRX1F cells on
the management receive pins, and a tristate MDIO. The design was synthesized
with yosys 0.69 (synth_ecp5) and placed and routed with nextpnr-ecp5 0.11.1
using the options of flow/nextpnr_device.txt and constraints/mdp.lpf, without
any allow-unconstrained option. The design is not kept in the repository.

The run finished with 0 warnings and 0 errors, used 86 of 365 TRELLIS_IO, 2
EHXPLLL, 3 CLKDIVF, 3 ECLKSYNCB and 1 ECLKBRIDGECS, and ecppack packed its
configuration. The log lines below show the edge-clock assignment.

::

   Info: Promoted 'fast0' to bank 7 ECLK0.
   Info: Promoted 'fast1' to bank 6 ECLK1.
   Info: Promoted 'fast2' to bank 3 ECLK0.

Without the bridge on link 1 the same run stopped in the packer with
"failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI". A first version of the
constraints carried DRIVE=8 on the RGMII outputs, and nextpnr reported
"Trellis limitation: DRIVE can only be set on 3V3 IO pins" and ignored it, so
DRIVE was removed. The bitstream configuration of the run sets BANK.VCCIO 2V5
on banks 0, 1, 3, 4, 6 and 7, INPUT_LVDS with DIFFRESISTOR 100 on the fifteen
link inputs and OUTPUT_LVDS with BANK.LVDSO on the three back channels.

Timing in this run says nothing about the real design, with one exception that
the floorplan must keep. A single tx_clk register near the die centre driving
an output cell in bank 4 had a routed delay of 5.98 ns of the 8 ns period
("routing 5.98 6.38 Net tx_pat[1] (58,9) -> (98,95)"). Transmit paths to the
bottom and top edges therefore get their own register stages near the pins,
equal in number on A and B.
