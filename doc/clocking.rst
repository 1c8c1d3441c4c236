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

Every crossing of the design is listed below with its structure and the bound
on its routed delay, from the launching register to the first capturing flop.
The rules for the bound are below.

* A Gray-coded count changes by exactly one step per committed slot, frame or
  descriptor, and by at most one bit per source cycle, resets included. Its
  bound is the shorter of the two clock periods, so that the bits of one step
  never arrive a whole period apart and the destination never decodes a value
  that was not sent. This holds while the destination clock runs, and the end
  of this section covers a destination clock that stops. A reset clears a
  count only while the synchronizer that captures it is held in reset as well
  (section 5).
* A single flag (level, four-phase handshake or toggle) is bounded by one
  destination period. Its delay only adds latency, and the bound keeps that
  latency inside the figures of the Interface Budgets.
* Held data is bounded by one destination period. It changes only while its
  flag is in the state that the destination does not act on, and it is copied
  at least two destination cycles after the flag changes.
* A RAM has no fabric bound. The EBRs are dual-clock, and the two distributed
  RAMs (descriptors and reply lengths) are written at least one source cycle
  before the count that publishes them, which then needs two destination
  flops. Every read address stays below the synchronized count.
* A reset is asserted asynchronously and released through a synchronizer in
  the destination domain (section 5), so its delay has no bound.

The table lists every crossing. A row whose source is marked link_clk[n]
stands for each of the three links.

===========  ===========  =========================================  ============================================================  =======
From         To           Data                                       Structure                                                     Bound
===========  ===========  =========================================  ============================================================  =======
link_clk[n]  core_clk     record FIFO write count                    Gray slot count, two-flop synchronizer                        6.67 ns
link_clk[n]  core_clk     record FIFO words                          dual-clock EBR, read below the synchronized count             none
core_clk     link_clk[n]  record FIFO read count                     Gray slot count, two-flop synchronizer, two samples agree     6.67 ns
link_clk[n]  core_clk     bundle request, bundle held, word trained  level flags, two-flop synchronizer                            11.1 ns
core_clk     link_clk[n]  bundle acknowledge                         four-phase handshake, two-flop synchronizer                   6.67 ns
core_clk     link_clk[n]  held bundle                                held bus, changes only while the acknowledge is low           6.67 ns
core_clk     link_clk[n]  word-domain and FIFO resets                reset synchronizers, two flops                                none
core_clk     tx_clk       descriptor write count                     Gray count without reset, two-flop synchronizer               8.0 ns
core_clk     tx_clk       descriptor RAM                             distributed RAM, written a cycle before the count             none
core_clk     tx_clk       feed buffer                                dual-clock EBR, read below the synchronized count             none
tx_clk       core_clk     retire count                               Gray count without reset, two-flop synchronizer               8.0 ns
core_clk     tx_clk       flush request                              four-phase handshake, two-flop synchronizer                   8.0 ns
tx_clk       core_clk     flush acknowledge                          four-phase handshake, two-flop synchronizer                   11.1 ns
tx_clk       core_clk     snapshot pair discard request              level flag set by the reset, cleared by the flush, two flops  11.1 ns
core_clk     tx_clk       port enable                                two-flop synchronizer                                         8.0 ns
core_clk     tx_clk       other port register fields                 shadow copied while the port is disabled and idle             8.0 ns
core_clk     tx_clk       counter request                            toggle handshake, two-flop synchronizer                       8.0 ns
tx_clk       core_clk     counter acknowledge                        toggle handshake, two-flop synchronizer                       11.1 ns
tx_clk       core_clk     counter hold                               held 96 bits, copied after the acknowledge                    11.1 ns
mgmt_rx_clk  core_clk     receive slot count                         Gray slot count, two-flop synchronizer                        8.0 ns
mgmt_rx_clk  core_clk     receive drop count                         Gray count, two-flop synchronizer                             8.0 ns
core_clk     mgmt_rx_clk  receive read count                         Gray slot count, two-flop synchronizer, two samples agree     8.0 ns
mgmt_rx_clk  core_clk     receive buffer                             dual-clock EBR, read below the synchronized count             none
core_clk     tx_clk       reply slot count                           Gray slot count, two-flop synchronizer                        8.0 ns
core_clk     tx_clk       reply buffer and lengths                   dual-clock EBR and distributed RAM, written before the count  none
tx_clk       core_clk     reply read count                           Gray slot count, two-flop synchronizer                        8.0 ns
tx_clk       core_clk     reply sent count                           Gray count, two-flop synchronizer                             8.0 ns
any          core_clk     clock-alive toggles                        two-flop synchronizer                                         11.1 ns
any          core_clk     PLL lock in STATUS                         none, read as it stands                                       none
any          core_clk     power reset                                reset synchronizer, three flops                               none
any          tx_clk       transmit reset, reply flush                reset synchronizers, three flops, 13 copies of the last one   none
any          mgmt_rx_clk  receive reset, receive flush               reset synchronizers, three flops                              none
===========  ===========  =========================================  ============================================================  =======

The routed delays through the two distributed RAMs are not in nextpnr's
timing graph, which has no arc from the write clock of a distributed RAM to
its read data, so these rows are held by the write-before-count order alone
and are not measured. The PLL lock bits reach the STATUS register without a
synchronizer. A read while a PLL gains or loses lock can return either value,
and the resets take the lock through their own synchronizers.

The port register fields other than enable are copied into a tx_clk shadow
while the port is disabled and idle, and the shadow freezes once the enable
has crossed. The host must therefore write every other field while the port is
disabled, before the write that sets enable. The top-level testbench asserts
that no address, port or TTL field changes while the tx_clk copy of the
port's enable is set.

The release flow compares this table with the routed design.
``scripts/crossing_check.py`` finds the capturing flops of each row in
nextpnr's detailed timing report through the endpoint map
``flow/crossings.txt`` and fails on a row that is not found, a delay above its
bound and any crossing that no row explains. It was run with this table and a
matching endpoint map on the routed reports of seeds 1 to 4 of the
pass-through image (run record Pass-through Image, First Run). Every row was
found and met its bound on all four seeds, with the worst arrivals below.

===========================================  ========  ========
Crossing                                     Worst ns  Bound ns
===========================================  ========  ========
record FIFO write count                      1.34      6.67
record FIFO read count                       1.55      6.67
bundle request, bundle held, word trained    1.57      11.1
bundle acknowledge                           1.38      6.67
held bundle                                  1.68      6.67
descriptor write count                       1.20      8.0
retire count                                 1.23      8.0
flush request                                1.27      8.0
flush acknowledge                            1.13      11.1
port enable                                  2.36      8.0
other port register fields                   2.65      8.0
counter request                              1.18      8.0
counter acknowledge                          1.12      11.1
counter hold                                 1.91      11.1
receive slot count                           0.92      8.0
receive drop count                           1.21      8.0
receive read count                           1.12      8.0
reply slot count                             1.12      8.0
reply read count                             0.94      8.0
reply sent count                             1.33      8.0
clock-alive toggles                          1.07      11.1
===========================================  ========  ========

The reset synchronizers were reached in at most 5.58 ns (word-domain resets),
3.88 ns (transmit) and 3.82 ns (management receive), with no bound. The full
image adds only core_clk logic, so it has the same crossings. Its routed check
waits for a full-image run.

A Gray count moves at most one step between two destination edges only while
the destination clock runs. While that clock is stopped the count can move
several steps, and a runt first edge after a stop, a start or a glitch can
upset every first-stage flop whose input differs from its output. The
synchronizer then shows a mix of the old and new codes for one edge, and the
mix can decode to a count ahead of the source, which would let the destination
use a slot that the source has not released. A destination that takes a new
count only when two successive synchronized samples agree sees only counts
that were sent, so it never runs ahead of the source. The late-bit model of
the testbenches mixes every changed bit at the first edge after a stop, so
the unit tests produce this case.

Every Gray count whose destination clock can stop is listed below with its
protection.

=======================  ============  =====================================================
Count                    Destination   Protection
=======================  ============  =====================================================
record FIFO read count   link_clk[n]   two samples agree, one word cycle more latency
receive read count       mgmt_rx_clk   two samples agree, two receive cycles more latency
descriptor write count   tx_clk        transmit reset while the transmit PLL is out of lock
reply slot count         tx_clk        transmit reset while the transmit PLL is out of lock
record FIFO write count  core_clk      power reset while the core PLL is out of lock
retire count             core_clk      power reset while the core PLL is out of lock
receive slot count       core_clk      power reset while the core PLL is out of lock
receive drop count       core_clk      power reset while the core PLL is out of lock
reply read count         core_clk      power reset while the core PLL is out of lock
reply sent count         core_clk      power reset while the core PLL is out of lock
=======================  ============  =====================================================

The forwarded clock of a link can stop or glitch whenever the engine or the
cable fails, and the core goes on reading the record FIFO meanwhile. Once the
epoch closes it drops every slot, so the read count can move up to 128 steps
before the next word edge. Release 1.2 took the synchronized read count
directly, and a mix after such a stop showed the word side more slots read
than the core had read, which lets the write side overwrite an unread slot.
The word side now takes a new read count only when two successive samples
agree. The agreement adds one word cycle to the time from a read to the full
flag, which the time bounds of the Functional Specification, section 3.6,
and the Interface Budgets, section 6, include. The link unit test
read_count_mixed_after_stop forces the worst mix at the first edge after a
stop and fails on the release 1.2 RTL.

The management receive clock comes from the PHY and can stop or glitch at any
time. The clock monitor asserts the receive reset only after 64 core cycles
(711 ns) without a toggle, and the management engine reads and releases a
minimum frame in about 70 core cycles (from its state machine, not measured).
A stop long enough for two releases is then covered by the reset by a few
tens of nanoseconds at most, a margin that rests on the monitor's latency
and the shortest frame and is not measured. The receive side therefore takes
a new read count only when two successive samples agree, and the agreed count
is registered, two receive cycles after the synchronizer. The count only frees slots, so the
delay holds a frame start on a full buffer for two more cycles at most. The
management test rx_read_count_after_stop forces the worst mix after a stop
and fails on the release 1.2 RTL.

The transmit clock comes from the upper-right PLL, whose reference is the
board oscillator, and it stops or glitches only while that PLL is out of lock.
The transmit reset request includes the unlocked PLL and asserts every copy of
the transmit reset asynchronously, so the readers and the reply sender are in
reset while the clock is stopped. The reset is released three tx_clk edges
after lock returns, and the PLL reports lock only after its output has run in
phase with the reference for many cycles (assumed from the PLL's lock
detection, not measured here), so both synchronizers hold counts that were
sent before the readers leave reset. While the PLL stays in lock a glitch only
adds an edge. The descriptor write count and the reply slot count step at most
once per datagram or reply, many core cycles apart, so between two tx_clk
edges they move at most one step and a mix is the old or the new count. The
transmit stage test stops tx_clk by forcing the PLL output low with its lock
still high, which a device does not do. It runs no link or management
traffic, so neither count moves while the clock is stopped.

Pair 3's reader sets its discard flag asynchronously with its transmit
reset copy and clears it only when it sees pair 3's flush request, so the
flag is a level that stays set until the core has acted on it, whatever the
length of the reset and whether tx_clk runs. The core takes it through a
two-flop synchronizer (g_discard.discard_synchronizer) and holds pair 3's
packer in its flush reset while it is set. The flush request that clears it
is the packer's own, so the flag and the request form a four-phase handshake
with the flush acknowledge, and the packer leaves its flush only after the
flag has fallen and the acknowledge has been seen (Functional Specification,
section 8.5). Whether the discard may have taken the restart mark is decided
in the core domain from the retire count that the packer already takes, so
the mark sent again after a discard adds no crossing.

The core clock comes from the upper-left PLL and stops only out of lock,
which is a power reset. It asserts core_rst and every chan_rst
asynchronously, so the capturing synchronizers of the record FIFO write count,
the receive slot and drop counts and the reply read and sent counts are held
in reset (section 5) until at least six core_clk edges after lock returns. The
retire count synchronizer has no reset, but the packer behind it is held in
channel reset for the same edges and then flushes, so the synchronizer has
settled before the packer reads it. Every one of these counts steps at most once per record, frame,
reply or datagram, so a glitch while the PLL stays in lock gives the old or
the new count.

5. Resets
=========

Each domain has its own active-high reset, asserted asynchronously and
released in step with its own clock. No port accepts a transfer while the
logic behind it is in reset. The power reset (board_reset_n low or the core
PLL unlocked) asserts every reset below except the word-domain resets, which
follow it through the core reset. The sources and effects are below.

============  =============  ====================================  ==========================================================
Reset         Domain         Source                                Effect
============  =============  ====================================  ==========================================================
core_rst      core_clk       power reset, host (CONTROL bit 0)     Asserts every chan_rst and holds every word domain in
                                                                   reset. Resets the snapshot publisher, pair 3, every
                                                                   register and the counters of the links, validators and
                                                                   management port, and flushes the management receive
                                                                   and reply buffers on both sides. Restarts every epoch
                                                                   count at 0. Leaves tx_clk and the monitors running.
chan_rst[n]   core_clk       host (CHANNEL_CONTROL bit 0),         Clears the replay state except the epoch, and the record
                             core_rst                              FIFO on both sides together. Resets the validator
                                                                   pipeline, the encoder and the packer, and flushes the
                                                                   feed buffer on both sides by handshake. Quarantines every
                                                                   instrument of the channel and sends status 3. The next
                                                                   link start is a rejoin. Keeps the link counters.
link_rst      link_clk[n]    link_reset_req (host, chan_rst,       Retrains the link. Keeps both FIFO counts, the committed
                             core_rst, lost word clock)            slots and the replay state in the core domain. The back
                                                                   channel stays silent until the word side has received a
                                                                   fresh bundle, and the core starts a new epoch if the
                                                                   current one is open or its resume was taken.
tx_rst        tx_clk         power reset, transmit PLL unlocked,   Cuts every frame in progress. Restarts every reader from
                             host (CONTROL bit 1)                  its retire count, which the reset keeps, so a datagram
                                                                   not yet retired is sent again and a retired one never
                                                                   is. Resends the management reply in progress and clears
                                                                   the frame and datagram counters of the feed pairs.
mgmt_rx_rst   mgmt_rx_clk    power reset, lost management          Drops the frame being received. Committed frames and
                             receive clock                         the slot and drop counts are kept.
============  =============  ====================================  ==========================================================

The clock monitors are reset by the power reset alone, so a core reset
requested by the host neither restarts them nor holds the management
receiver in reset. A host core reset does not reach the transmit domain.

Every reset synchronizer of the design is listed below. A chain is set by
its asynchronous input and clears one flop a cycle of its own clock.

==============================  ============  ======  ==========================================
Synchronizer                    Clock         Flops   Asynchronous input
==============================  ============  ======  ==========================================
clocks.core_power_sync          core_clk      3       board_reset_n low, core PLL unlocked
clocks.core_host_sync           core_clk      3       power reset, stretched host core reset
clocks.core_host_sync.copy[k]   core_clk      3 each  the same request as clocks.core_host_sync
clocks.channel[n].chan_sync     core_clk      3       core_rst, stretched host channel reset
clocks.channel[n].chan_sync     core_clk      3 each  the same request as
.copy[k]                                              clocks.channel[n].chan_sync
clocks.tx_sync                  tx_clk        3       power reset, transmit PLL unlocked,
                                                      stretched host transmit reset
clocks.tx_sync.copy[k].stage    tx_clk        1 each  the same request as clocks.tx_sync
clocks.mgmt_rx_sync             mgmt_rx_clk   3       power reset, management clock lost
link[n].word_reset_sync         link_clk[n]   2       link_reset_req, chan_rst, core_rst
link[n].word_reset_sync.copy    link_clk[n]   1       the same request as link[n].word_reset_sync
link[n].word_fifo_reset_sync    link_clk[n]   2       chan_rst, core_rst
mgmt.rx_flush_sync              mgmt_rx_clk   3       core_rst
mgmt.transmit.flush_sync        tx_clk        3       core_rst
==============================  ============  ======  ==========================================

The transmit reset reaches readers and MACs on every edge of the die, so
its synchronizer has 13 copies of its last stage, each a flip-flop cell
instantiated in the RTL so that synthesis keeps it. A copy takes the second
stage as its input and is set by the asynchronous request, like the stage it
copies, so every copy asserts with tx_clk stopped and every copy releases on
the same tx_clk edge as the others. The copies serve the groups below.

==========  ==============================================
Copy        Loads
==========  ==============================================
3p          reader of feed pair p (p = 0 to 3)
3p + 1      MAC A of feed pair p
3p + 2      MAC B of feed pair p
12          management transmit side
==========  ==============================================

The synchronizer's own last stage (tx_rst) drives no logic in the image and
is kept for the testbench.

The core and channel resets reach every unit of the die too, so their
synchronizers carry copies, but each copy is a three-flop chain of its own
with the same asynchronous request. A copy fed from the second stage of the
chain it copies would be placed beside that chain, far from its loads.
Every request of the core and channel synchronizers leaves a core_clk flop,
so all chains of one request release on the same core_clk edge. Each unit
takes its reset straight from a copy, with at most one gate between the copy
and its loads. A unit that takes both resets may treat them as one, because
chan_rst[n] is set by core_rst and released no earlier, and the flush reset
of feed pairs 0 to 2 is therefore their channel copy alone, with no gate
(feed_pair CHAN_HOLDS_CORE). The copies serve the groups below.

=====================================  ==============================================
Copy                                   Loads
=====================================  ==============================================
core_host_sync.copy[n]                 link core of link n (n = 0 to 2)
core_host_sync.copy[3 + n]             validator, record stage and request stages of
                                       channel n
core_host_sync.copy[6 + p]             feed pair p (p = 0 to 3), both resets of pair 3
core_host_sync.copy[10]                snapshot publisher and its walk hold
core_host_sync.copy[11]                management port
channel[n].chan_sync.copy[0]           link core of link n
channel[n].chan_sync.copy[1]           validator, record stage, request stages and
                                       encoder of channel n
channel[n].chan_sync.copy[2]           feed pair n
=====================================  ==============================================

The stages core_rst and chan_rst[n] themselves drive the reset requests of
clocks, and the snapshot walk reads chan_rst[n] as data. In the word domain
of each link the back channel takes link[n].word_reset_sync.copy and the
deskew and framing take the stage itself.

A host request is stretched to 15 core cycles in a flop before it reaches
its synchronizer, so every reset that the host asks for lasts at least 16
core cycles. Every request leaves a flop, never a gate, to avoid glitches.

A channel reset quarantines every instrument, as a core reset does, because
the rejoin that follows it takes the engine's next sequence as its base.
Records that were acknowledged but not yet published are lost with the
packer, and the quarantine makes members resynchronize those instruments
instead of holding a book that silently differs from the shadow book.

The feed buffer, the record FIFO and the two management buffers are never
reset on one side alone. A one-sided reset of a count pair would make the
other side see old entries as new and send them again, and a count cleared
while its far side samples it is a multi-bit Gray jump that a synchronizer
can capture as a count that was never sent. The Gray counts and their resets
are below. Every count is either kept through every reset or cleared only
while the synchronizer that captures it is held in reset too. The
synchronizer's reset is asserted by the same net or by a reset synchronizer
whose asynchronous input is that net, so it is never released before the
count has been cleared.

====================  ===========  ==============================  ==============================
Count                 Source       Cleared by                      Capturing synchronizer held by
====================  ===========  ==============================  ==============================
record FIFO write     link_clk[n]  word FIFO reset (chan_rst)      chan_rst
record FIFO read      core_clk     chan_rst                        word FIFO reset (chan_rst)
descriptor write      core_clk     never                           no reset
retire                tx_clk       never                           no reset
receive slot          mgmt_rx_clk  receive flush (core_rst)        core_rst
receive drop          mgmt_rx_clk  receive flush (core_rst)        core_rst
receive read          core_clk     core_rst                        receive flush (core_rst)
reply slot            core_clk     core_rst                        reply flush (core_rst)
reply read            tx_clk       reply flush (core_rst)          core_rst
reply sent            tx_clk       reply flush (core_rst)          core_rst
====================  ===========  ==============================  ==============================

The descriptor write and retire counts of a feed pair have no reset, because
a channel reset must not stop the transmit domain, which may be in the middle
of a frame. The flush moves them forward instead. After a channel or core
reset the packer raises its flush request and accepts no entry. The reader
completes the frame on the wire, then retires every descriptor that its
synchronized write count shows as queued, unsent and one at a time, at most
one every two tx_clk cycles, and raises the acknowledge once its retire count
equals that write count. The packer leaves the flush when the acknowledge has
fallen again and the retire count it sees equals its own write count. A
descriptor that was closed just before the reset and reaches the reader late
is therefore retired too, or at worst sent whole, and its buffer words are
never overwritten first. Both counts then step exactly once per descriptor,
and the retire count never moves twice between two core_clk edges.

The top-level testbench checks every count of the table at every source edge
(Top-Level Testbench, section 4).

A count that a reset keeps steps only from flops that this reset does not
clear, so the reset reaches the count through a clock edge, and a reset that
asserts inside the count's setup window leaves the old or the new value,
never a mix of the two. The kept counts and the flags that step them are
below.

=======================  ===========  ===========================  ===============================================
Count                    Clock        Kept through                 Stepped by
=======================  ===========  ===========================  ===============================================
record FIFO write        link_clk[n]  word-domain reset            the evaluation, FIFO write and fault-token
                                                                   flags, which have no reset
descriptor write,        core_clk     channel, core and power      the descriptor write flag, which has no reset
packet sequence                       resets (the sequence: all
                                      but power)
retire                   tx_clk       transmit reset               the last stage of the retire delay and the skip
                                                                   flag, which have no reset, beside the MACs'
                                                                   last output stage, which has none either
reply read, reply sent   tx_clk       transmit reset               the reply retire flag, cleared only by the
                                                                   reply flush
receive slot,            mgmt_rx_clk  receive reset                two step flags, cleared only by the receive
receive drop                                                       flush
=======================  ===========  ===========================  ===============================================

A datagram of a feed pair retires on the edge at which the last FCS byte of
its frames enters the output cells. The byte comes from the MACs' last output
stage, which has no reset, so from the edge before, when the byte enters that
stage, a transmit reset no longer cuts the frame. A management reply retires
on the flag that samples the MAC's frame end on the edge at which the output
cells take its last FCS byte. Either way a transmit reset cuts a frame and
sends it again whole, or leaves it whole and retired. The frame and datagram counters of the feed pairs are cleared by the
transmit reset through a clock edge, so the copy that the core takes of them
is never a mix of the old count and zero. A core reset also ends the frame
that the management receiver is taking, so that no frame is committed into a
slot that the flush has handed back.

``make resets``, part of the test command, checks the rule on the gate
netlist of the whole design (``scripts/reset_cone_check.py``). It lists every
register that holds state through a reset while its input depends on a flop
of the same clock that this reset clears, and fails on each one that is not
listed in ``flow/reset_waivers.txt`` with its reason. The waivers are data
registers that are loaded again before they are read after every reset, and
core-domain state kept through a channel, core or pair 3 discard reset. Those
resets leave core_clk flops, so they assert a clock-to-output and routed
delay after a core_clk edge, and the snapshot walk, the link status, resync
and reject-log registers of the management port and the power-up copy count
rely on that delay being shorter than a core_clk period less setup. No timing
report bounds it (README, known issues).
