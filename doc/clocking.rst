.. ===========================================================================
.. clocking.rst : clock, crossing and reset plan
.. ===========================================================================

=======================
Clock and Reset Plan
=======================

1. Clocks
=========

The publisher has five clock domains: one 150 MHz word clock per link, the
90 MHz core clock, the 125 MHz transmit clock and the 125 MHz management
receive clock. The 125 MHz board oscillator is fanned out on the board to the
dedicated reference inputs of the two upper PLLs. The table lists every clock
with the LPF object that constrains it. A clock marked derived is constrained
by nextpnr from its source.

===================  ======  ================================================  ==============================  ======================
Clock                MHz     Source                                            Network                         Constraint
===================  ======  ================================================  ==============================  ======================
osc_125m_left        125     board oscillator, pin B3                          PLL reference input             PORT osc_125m_left
osc_125m_right       125     board oscillator, pin B29                         PLL reference input             PORT osc_125m_right
core_clk             90      upper-left PLL (EHXPLL_UL), CLKOP                 primary                         NET core_clk
tx_clk               125     upper-right PLL (EHXPLL_UR), CLKOP                primary                         NET tx_clk
link0_clk_p          300     link 0 forwarded clock, pin P6                    edge clock, bank 7 ECLK0        PORT link0_clk_p
link1_clk_p          300     link 1 forwarded clock, pin R7                    edge clock, bank 6 ECLK1        PORT link1_clk_p
link2_clk_p          300     link 2 forwarded clock, pin R26                   edge clock, bank 3 ECLK0        PORT link2_clk_p
link0_word_clk       150     CLKDIV_L0, divide by 2                            primary                         NET link0_word_clk
link1_word_clk       150     CLKDIV_L1, divide by 2                            primary                         NET link1_word_clk
link2_word_clk       150     CLKDIV_R0, divide by 2                            primary                         NET link2_word_clk
mgmt_rxc             125     management PHY RXC, pin A18                       PCLK input                      PORT mgmt_rxc
mgmt_rx_clk          125     DCCA fed from mgmt_rxc                            primary                         NET mgmt_rx_clk
===================  ======  ================================================  ==============================  ======================

The FREQUENCY NET lines name nets of the top level, so the RTL must carry
exactly the net names core_clk, tx_clk, link0_word_clk, link1_word_clk,
link2_word_clk and mgmt_rx_clk at the top. The word clock of link n is the
link_clk[n] of the unit interfaces. nextpnr only warns when a FREQUENCY NET
names a net that does not exist, so the place-and-route log must be checked
for that warning.

2. PLL Settings
===============

Both PLLs are EHXPLLL cells with CLKOP feedback. The core clock is 125 MHz x
18 / 25, and 18/25 is in lowest terms, so the reference divider must be 25
and the phase detector runs at 5 MHz. The settings are below.

====================  =================  =================
Parameter             Core PLL           Transmit PLL
====================  =================  =================
site                  EHXPLL_UL          EHXPLL_UR
reference pin         B3                 B29
CLKI_DIV              25                 1
CLKFB_DIV             18                 1
CLKOP_DIV             7                  5
CLKOP_CPHASE          3                  2
FEEDBK_PATH           CLKOP              CLKOP
phase detector        5 MHz              125 MHz
VCO                   630 MHz            625 MHz
CLKOP                 90 MHz             125 MHz
====================  =================  =================

The VCO is the reference divided by CLKI_DIV and multiplied by CLKFB_DIV and
CLKOP_DIV (5 MHz x 18 x 7 = 630 MHz, 125 MHz x 1 x 5 = 625 MHz). Both lie in
the 400 to 800 MHz VCO range, which is the range that nextpnr-ecp5 0.11.1
checks when it derives PLL output constraints. The phase-detector minimum of
3.125 MHz and the input range of 8 to 400 MHz are assumed from the ECP5 and
ECP5-5G Family Data Sheet and were not re-read for this document. The Trellis
tool ecppll, run for 125 MHz in and 90 MHz out, chose the same three dividers
and a 630 MHz VCO, and for 125 MHz out it chose 1, 1 and 5. The low phase
detector frequency gives more output jitter than a higher one would, which the
90 MHz core, having no I/O timed on it, can take.

3. Link Edge Clocks
===================

Each forwarded clock drives an ECLKSYNCB and a CLKDIVF. The CLKDIVF input
multiplexers of a side take edge clock 0 of either bank into CLKDIV_x0 and edge
clock 1 into CLKDIV_x1, so links 0 and 1 must use different edge-clock
indices. The assignment is below.

====  ==========  ========  ===============================  ================  =========  ===================
Link  Clock pin   Function  Synchronizer                     Edge clock        CLKDIVF    Lane delay mode
====  ==========  ========  ===============================  ================  =========  ===================
0     P6          PCLKT7_0  ECLKSYNC0_BK7                    bank 7 ECLK0      CLKDIV_L0  ECLK_CENTERED
1     R7          PCLKT6_0  ECLKBRIDGECS1, BRGECLKSYNC1      bank 6 ECLK1      CLKDIV_L1  ECLKBRIDGE_CENTERED
2     R26         PCLKT3_0  ECLKSYNC0_BK3                    bank 3 ECLK0      CLKDIV_R0  ECLK_CENTERED
====  ==========  ========  ===============================  ================  =========  ===================

nextpnr-ecp5 0.11.1 gives each bank's first edge clock index 0 and does not
take the index from a placement attribute on the ECLKSYNCB. Its only way to
edge clock 1 on the left side is through the edge-clock bridge, so link 1
instantiates an ECLKBRIDGECS with both inputs on link1_clk_p and SEL low, and
its ECLKSYNCB is fed from the bridge output. Without the bridge, both left
links take edge clock 0 and the packer stops with "failed to route bank 7
ECLK0 to X0/Y46/CLKDIV0.CLKI". The bridge lengthens the clock path of link 1,
so its data lanes use the ECLKBRIDGE_CENTERED delay mode in place of
ECLK_CENTERED (DELAYG on each lane, which matches the lane delay to the
edge-clock insertion delay).

4. Clock-Domain Crossings
=========================

Every crossing uses one of the structures below. A Gray-coded count changes
by exactly one step per committed slot or frame. The bound is the largest
routed delay allowed from the launching register to the first synchronizer
flop. It is set to the smaller of the two clock periods, so that the bits of
one Gray value can never arrive a whole source period apart. Held data is
read two destination cycles after its flag is synchronized, so it is bounded
by two destination periods.

==============  ============  ====================================  ============================================  ==========
From            To            Data                                  Structure                                     Bound
==============  ============  ====================================  ============================================  ==========
link_clk[n]     core_clk      records, markers, fault tokens        dual-clock EBR FIFO, Gray slot count          6.67 ns
link_clk[n]     core_clk      bundle request flag                   level, two-flop synchronizer                  11.1 ns
core_clk        link_clk[n]   resume, acknowledge, limit, epoch     held bundle with identifier                   13.3 ns
core_clk        link_clk[n]   bundle identifier                     two-flop synchronizer                         6.67 ns
core_clk        tx_clk        datagrams                             dual-clock EBR buffer                         none
core_clk        tx_clk        descriptors                           descriptor FIFO, Gray count                   8.0 ns
tx_clk          core_clk      retired descriptors                   Gray retire count                             8.0 ns
tx_clk          core_clk      frame counters                        handshake snapshot, held data                 22.2 ns
mgmt_rx_clk     core_clk      received frames                       dual-clock EBR FIFO, Gray frame count         8.0 ns
core_clk        tx_clk        port registers                        static while the port is disabled             none
core_clk        tx_clk        port enable, flush request            two-flop synchronizer                         8.0 ns
any             core_clk      clock-alive toggles, PLL lock         two-flop synchronizer                         11.1 ns
==============  ============  ====================================  ============================================  ==========

The EBR crossings need no fabric bound, because the RAM itself is dual-clock
and its read address never passes the synchronized write count. The port
registers are excluded from timing only on the rule that they change while
the port is disabled. The testbench must assert that no port register changes
while the tx_clk copy of its enable is set.

nextpnr has no max-delay constraint. The flow must take the cross-domain paths
from the routed timing report (nextpnr --report) and compare each crossing's
worst routed delay with its bound in this table. That comparison is not yet
written.

5. Resets
=========

Each domain has its own active-high reset, asserted asynchronously and
released in step with its own clock through a two-flop synchronizer. No port
accepts a transfer while the logic behind it is in reset, and the first cycle
after release is a normal cycle. The sources and effects are below.

============  =============  ====================================  ==========================================================
Reset         Domain         Source                                Effect
============  =============  ====================================  ==========================================================
core_rst      core_clk       board_reset_n, core PLL unlocked,     Asserts every chan_rst. Quarantines every instrument of
                             host                                  every channel and sends one all-quarantined status
                                                                   (status 3) per channel. The next link start is a rejoin.
chan_rst[n]   core_clk       host, core_rst                        Clears the replay state, the record FIFO on both sides
                                                                   together and the packer. Stops the feed reader of the
                                                                   pair and flushes the feed buffer on both sides by
                                                                   handshake. Quarantines every instrument of the channel
                                                                   and sends status 3. The next link start is a rejoin.
link_rst      link_clk[n]    link_reset_req (monitor, host,        Retrains the link. Keeps the channel sequence state in
                             chan_rst)                             the core domain. The back channel stays silent until the
                                                                   word side has received a fresh bundle, and the core
                                                                   starts a new epoch after every word-domain reset.
tx_rst        tx_clk         board_reset_n, transmit PLL           Restarts every reader from its retire pointer, which the
                             unlocked, host                        reset keeps, so a datagram not yet sent on both ports is
                                                                   sent again on both and a retired one never is.
mgmt_rx_rst   mgmt_rx_clk    board_reset_n, lost management        Drops the frame being received. Committed frames stay in
                             receive clock, host                   the receive FIFO, whose write count is kept.
============  =============  ====================================  ==========================================================

A channel reset quarantines every instrument, as a core reset does, because
the rejoin that follows it takes the engine's next sequence as its base.
Records that were acknowledged but not yet published are lost with the
packer, and the quarantine makes members resynchronize those instruments
instead of holding a book that silently differs from the shadow book.

The feed buffer and the record FIFO are never reset on one side alone. A
one-sided reset of a pointer pair would make the other side see old entries
as new and send them again.

The core starts a further epoch when the marker of the current epoch has not
arrived within 8,192 core cycles (91 us) of the first resume or rejoin, and
after every word-domain reset, so a corrupted marker or a reset that falls
after the marker cannot stop the channel.
