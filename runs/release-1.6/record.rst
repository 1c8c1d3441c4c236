.. ===========================================================================
.. record.rst : release 1.6 runs, reset-safe kept counts
.. ===========================================================================

=======================
Release 1.6 Run Record
=======================

1. Runs
=======

``make release`` was run three times as one command, each time on a clean
clone with an empty build folder, under ``env -i`` with only PATH, an empty
HOME and TMPDIR=/tmp, with yosys 0.69 and nextpnr-ecp5 0.11.1 on seeds 1 to
4. The runs are below.

=======  ========  =======  ========================================================
Run      Commit    Time     Verdict
=======  ========  =======  ========================================================
first    6afcfdf   4,812 s  failed: the four-state run of both images, the seed
                            regression's top level on seeds 3, 6, 7, 9 and 10, and
                            one member-run check of long_rate
second   ff0a651   -        stopped by hand in its place-and-route stage once the
                            cause of the member-run failure was found; no figure
third    be56b74   4,717 s  **passed**: every check of the release; the 5 % margin
                            target missed, section 2
=======  ========  =======  ========================================================

Release 1.6 is commit be56b74. Against release 1.5 (commit 08d2738) it
mends three faults of the RTL. A management reply cut by a transmit reset
in its pad or FCS was never sent again, because the reply was counted as
sent at its last payload byte. A count kept through an asynchronous reset
could take a value that it never held when the reset asserted inside its
setup window, because its enable came from flops that the reset clears. An
ARP request was answered whatever its protocol type. Pins, banks, clocks,
PLL settings, templates, datagram layout and floorplan are those of release
1.0. The changes are below.

=====================================  =====================================================
Change                                 RTL and test
=====================================  =====================================================
management reply retire                retires on a flag that samples the MAC's frame end on
                                       the edge at which the output cells take the last FCS
                                       byte; tb_mgmt "reply cut by a transmit reset"
kept counts stepped through a clock    feed reader retire, packer write count and packet
edge                                   sequence, record FIFO write count, reply read and sent
                                       counts, receive slot and drop counts (Clock and Reset
                                       Plan, section 5); ``make resets``
MACs' last output stage                no reset, so a frame whose last FCS byte is in it
                                       leaves whole and retires; tb_tx tx_reset_tail_sweep
feed frame and datagram counters       cleared by the transmit reset through a clock edge
management receiver                    a core reset also ends the frame being received
ARP                                    answered only for protocol type 0x0800; tb_mgmt "ARP
                                       protocol type"
host core reset                        starts 32 core cycles after the sent count of its
                                       reply, instead of 96; tb_mgmt "request after
                                       core-reset reply"
=====================================  =====================================================

The third run took 4,717 s (79 minutes) on the 15-core build machine. Its
summary's verdict was "Every check of the release passed." Sections 2 to 4
give its figures.

2. Timing
=========

Every seed met every clock with no hold violation, so the set meets the
sign-off rule. The margin targets are 94.5 MHz for core_clk, 131.25 MHz for
tx_clk and mgmt_rx_clk and 157.5 MHz for the link word clocks. The figures
of the third run are below, in MHz.

==============  ========  ========  ========  ========
Clock           Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========
core_clk        93.98     91.63     91.21     91.17
tx_clk          148.77    152.72    144.76    144.84
link0_word_clk  167.14    167.06    202.14    189.75
link1_word_clk  215.52    197.04    155.42    185.80
link2_word_clk  202.35    217.91    206.83    210.22
mgmt_rx_clk     169.78    175.28    168.01    183.82
==============  ========  ========  ========  ========

core_clk misses the 5 % target on all four seeds (0.6 to 3.5 % short) and
link 1's word clock on seed 3 (1.3 % short). Every seed's worst core_clk path
is the core reset, from the last stage of clocks.core_host_sync through two
LUT levels to the LSR inputs of registers across the die (link0.core on
seeds 1 to 3, pair 1's packer on seed 4), 10.64 to 10.97 ns with 9.60 to
9.93 ns of route. The first run, whose netlist differs only by the changes
of commit ff0a651, kept 95.72 to 105.13 MHz, and the trial of section 7
99.23 to 108.67 MHz, so the miss follows the placement of the reset tree
and not a longer logic path. No fix was tried before the release closed
(README, known issue 3). Routing took 1,820 to 3,185 s a seed.
placement.png is seed 1's placement and hierarchy.tsv its use per hierarchy.

3. Other Figures
================

The remaining figures of the third run's summary are below.

============================  ===================================================
Check                         Figure
============================  ===================================================
Crossings                     every crossing found and within its bound
Device use, seed 1            53,547 LUT4, 43,991 flip-flops, 122 EBR, 86 I/O
Growth                        validator 6,533 LUT4 (+7.8 %), encoder 975 (+2.7 %)
Pins and clocks               188 items equal to commit f709a6a
Rates                         4.000 to 4.001 M records/s offered per channel,
                              20,000 of 20,000 published; link burst 9.376 to
                              9.377 M/s
Latency                       worst 681.5 ns over the long runs, A/B skew 0.0 ns
Snapshot cycle                2,490.22 us full, 516.10 us empty
W                             capture to pins 24,097.4 ns, W 34,097.4 ns
Seed regression               link 100 of 100 seeds, validator, feed, transmit,
                              management and stage 20 of 20 each, top level 10
                              of 10
Line coverage                 96.0 % (2,927 of 3,050 lines)
Smoke test                    random_small passed, latency 645.4 ns
Four-state run                30 of 30 and 33 of 33 monitors, no unknown value
Protocol models               36 of 36 checks
Bitstream                     seed 1, 1,510,010 bytes
============================  ===================================================

4. Member Runs
==============

The six long runs passed their member runs from the first datagram, after a
join, with each kind of datagram removed from both feeds and at eight path
skews each, with no check waived. No one-feed loss at a skew up to T made an
instrument unknown. The worst recovery took 5,437.8 us against its bound of
15,359.6 us and the largest hold was 8,816 entries against 20,642, as in
release 1.5. The short set ran in the seed regression, 41 of 41 runs on each
of seeds 1 to 10.

5. Reset Check
==============

``make resets`` synthesizes the whole design to gates (yosys prep and
techmap, about 40 s) and lists every register that holds state through an
asynchronous reset while its input depends on a flop of the same clock that
the reset clears. The same script and waiver file gave the figures below on
the RTL of release 1.5 and of this release.

==========  ====  ======  =======  ====================================================
RTL         Open  Waived  One-bit  Open registers
==========  ====  ======  =======  ====================================================
d0a0135     78    718     4        record FIFO write count and its Gray copies and full
                                   flag, receive slot and drop counts and receive state,
                                   reply read and sent counts, feed counter copy, packet
                                   sequence, packer write count, reader retire count
be56b74     0     718     20       none
==========  ====  ======  =======  ====================================================

The check was written before the repairs and run first on the release 1.5
RTL, where it failed before any waiver was written. Its tests
(tests/test_reset_cone_check.py, 28 cases) were written from its description
by an engineer who did not write it, and they found three faults of the
check, since mended: a count whose bits carry different port names passed
as one-bit findings, two bits of one reset vector were taken as one reset,
and a ring of flops with one reset sent the synchronizer search into
endless recursion.

6. First Run
============

The first run met every clock on all four seeds (core_clk 95.72 to 105.13
MHz, tx_clk 145.94 to 153.23 MHz, link word clocks 166.53 to 225.23 MHz) and
failed three checks, each mended before the third run.

Four-state run. Both images reported descriptor_index of every feed pair
unknown from 1.06 us on. The reader's retire count and the packer's write
count kept no reset and were stepped every cycle from flags without reset,
and Icarus carried the unknown of those flags at time zero, before the reset
had reached the sequencer, into the counts for good. Each count now holds
until a flop without reset has sampled the reset through a clock edge.

Seed regression, top level. tx_reset failed on seeds 3, 7, 9 and 10 and
held_validator on seed 6, each with "A3: 897 frames, the reader sent 896"
(908 and 907 on seed 6). A pair 3 frame whose last FCS byte was in the MACs'
last output stage when the transmit reset asserted left whole, as the new
stage intends, but the reader's port flags had already been cleared by the
reset, so the frame counted on neither port. The counts now take the ports
from copies without reset.

Member runs. long_rate failed at four of its sixteen path-skew decodes with
"channel 0 instrument 45 loaded from a snapshot at 656032 ns, in a step in
which the rules apply no snapshot of it". The hold of snapshot datagram 830
expired at exactly the arrival of datagram 840 on the same feed, and the
decoder and the rules both declared the gap and loaded the snapshot, the
decoder within the offer of 840 and the rules at their next step. The check
compared only the step of the offer. It now follows the load to the rules'
next step, and the four decodes pass with otherwise the same figures.

7. Place-and-Route Trial
========================

Before the first run, ``make pnr-full-signoff`` placed and routed the RTL of
commit f3eaa17 on seeds 1 to 4 in 55 minutes. Every seed met every clock,
and every crossing was within its bound. The figures are below, in MHz.

==============  ========  ========  ========  ========
Clock           Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========
core_clk        99.23     108.67    106.48    106.46
tx_clk          153.21    140.15    149.50    141.58
link0_word_clk  211.33    191.46    170.50    186.43
link1_word_clk  206.27    214.50    200.68    199.40
link2_word_clk  219.06    213.86    220.17    175.22
mgmt_rx_clk     160.64    203.54    200.84    169.29
==============  ========  ========  ========  ========

8. Not Checked
==============

The items below were not checked.

* No reset was placed inside a setup window in simulation. The structural
  check covers the rule, and its waivers rest on the arguments of the
  README's known issues.
* The management port's gap after a transmit reset (9 to 11 bytes) is
  printed by its unit test and not checked against 12 bytes.
* No bitstream was loaded into a device.
