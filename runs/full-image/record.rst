.. ===========================================================================
.. record.rst : full image, place-and-route attempts
.. ===========================================================================

==================================
Full Image, Place and Route Trials
==================================

1. Run
======

The full image (``mdp_top`` with ``PASS_THROUGH=0``) was synthesized with
yosys 0.69 (``read_slang``, ``synth_ecp5 -nowidelut``) and given to
nextpnr-ecp5 0.11.1 with the real constraints on seed 1. These trials allow
failing timing (``--timing-allow-fail``), because their aim was one placed
and routed image at full size. None of the trials of sections 1 to 6
reached routing. The image was routed later, after the changes of sections
7 and 8 (section 9).

2. Size
=======

The synthesized image needs the cells below. Three validators account for
about 34,500 of the 63,397 logic cells and 44,000 of the flip-flops.

=========================  =========  =========  ==========
Cell                       First      Second     Third
=========================  =========  =========  ==========
LUT4                       53,575     53,648     53,846
CCU2C                      3,269      3,274      3,276
TRELLIS_COMB (placer)      63,104     63,397     63,397
                           (75 %)     (75 %)     (75 %)
TRELLIS_FF                 63,863     60,839     60,839
                           (76 %)     (72 %)     (72 %)
DP16KD                     121        121        121
=========================  =========  =========  ==========

The second netlist drops the validators' cycle-6 copy of the checked row
(1,040 flip-flops each). The third also drops the clear from the 2,048
staging data flops of each validator, leaving them with a clock enable
alone.

3. Result
=========

Every attempt on the first three netlists failed in placement, and the two
on the fourth (section 5) had not finished, as below.

=======  ===========================  ========================================================
Netlist  Placer and options           Result
=======  ===========================  ========================================================
first    static                       still in strict legalisation of 96,066 cells after
                                      more than 2 hours, not finished
first    heap                         no legal placement for a validator staging flip-flop
                                      after 10,001 attempts
first    heap, placement timeout      the same cell, the same error
second   heap                         no legal placement for a validator staging flip-flop
second   heap, no control-set         the same cell, the same error
         awareness
second   heap, density beta 0.7       the same cell, the same error
second   static                       still in strict legalisation after about 1 hour
third    heap                         no legal placement for ``link2.deskew.position[11]``
fourth   heap                         still in the main analytical placer after 30 minutes,
                                      with an attempt limit of 154 million per cell, not
                                      finished
fourth   static                       still in strict legalisation of 86,473 cells after
                                      30 minutes, not finished
=======  ===========================  ========================================================

The heap placer's error is shown below.

.. code-block:: text

   ERROR: Unable to find legal placement for cell
   'link2.deskew.position_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001
   attempts, check constraints and utilisation.

4. Cause
========

The failing cell moved from the validator staging to a link receiver once
the staging flops lost their clear, so no single cell is illegal. The device
is too full for the legaliser: 75 % of the logic cells and 72 % to 76 % of
the flip-flops, with many distinct clock-enable and reset sets, which a slice
(two flip-flops sharing clock, reset and enable) cannot mix. The estimate of
the requirements was 44,400 LUTs for the whole image, and the image uses
about 60,000 LUT positions. The validators are the largest share: one uses
about 11,600 LUT positions and 13,700 flip-flops against 5,500 LUTs
estimated, mostly for the 1,040-bit pipeline registers (RAM output, check,
shift, write data, beside the RAMs), the 2,048-bit snapshot capture and
the 2,048-bit host staging.

5. Next Steps
=============

The first step below was made after these trials. A fourth netlist with it
needs 52,124 LUT4 and 56,616 flip-flops (68 %). The others reduce the
validators further without changing their function.

* Share one snapshot capture register between the three validators in the
  snapshot publisher, which takes one channel at a time (4,223 flip-flops
  and 1,722 LUT4 fewer in the synthesized image). Made.
* Keep the host staging in one place for the three channels, or stream it
  from distributed RAM into the write-data register during a host write
  (4,160 flip-flops).
* Move the RAM output register of the 29 row columns into the block RAMs'
  own output register (REGMODE OUTREG) by instantiating them, because the
  RAM inference leaves it in the fabric (3,120 flip-flops).

6. Not Checked in the Trials
============================

No timing, crossing or hold figure exists for the full image, and the
release sign-off of the full image on four seeds has not been attempted.

7. Work-row Validators
======================

The validators were then rebuilt so that one 1,040-bit work register holds
the checked row, is shifted in place and is the write data, the rows are
read through the block RAMs' own output registers, and a host write streams
its staged levels from distributed RAM (commit 5f104de). The management
port was pipelined (80008fd), and the snapshot capture register moved into
each validator beside its row RAMs (0075513). The netlists shrank as below.

=========================  =========  =========  =========  =========
Cell                       Fourth     Fifth      Sixth      Seventh
=========================  =========  =========  =========  =========
LUT4                       52,124     40,445     38,672     40,260
CCU2C                      3,273      3,282      3,292      3,295
TRELLIS_FF                 56,616     36,153     35,954     40,178
DP16KD                     121        121        122        122
=========================  =========  =========  =========  =========

The fifth netlist (the work rows, on a tree between ddfd031 and 5f104de)
was the first to place: the static placer legalised it in about 4 minutes
at 59 % of the logic cells and 43 % of the flip-flops. The heap placer
still found no legal place for one flip-flop, on this netlist and on the
seventh (with a density limit of 0.75 too), so only the static placer is
used.

8. Congestion
=============

Routing then became the limit. On the fifth to seventh netlists router2
stopped improving at 24,000 to 53,000 overused wires after 5 to 16
iterations, and router1 was still at 58,450 unrouted arcs after 3,773 s
(seventh netlist, seed 2), so those runs were stopped.

The wire length of a placement was summed by net group. On the sixth
netlist the block RAM outputs of the three validators, which all ran to the
single capture register in the publisher, took a fifth of the whole (about
108,000 of 545,000 tile units) and 1,011 nets longer than 40 tiles. With the
capture register in each validator (seventh netlist) the sum fell to
410,000. Router2's congestion map still showed the validators' work rows,
block RAM outputs, level selects and capture reads as the most congested
nets, and the placer had put the block RAMs of two validators into the two
lowest RAM rows, 12 tiles apart.

``flow/floorplan.py``, run before placement, now keeps the 32 block RAMs of
each validator to a row of their own (tile rows 82, 46 and 22), leaving the
logic to the placer and the other block RAMs to any row. The placed wire
length fell to 387,000 and the image routed.

9. First Routed Image
=====================

The seventh netlist (RTL of commit 0075513) was placed with the static
placer and the floorplan, and routed with router1, on seeds 1 and 2 side by
side, with ``--timing-allow-fail`` and otherwise the options of the release
flow. Seed 2 took about 30 minutes (routing 1,098 s) and seed 1 about 45
(routing 2,063 s). The routed timing is below.

==============  ==========  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz
==============  ==========  ===============  ===============
core_clk        90.00       90.13 (+0.016)   91.12 (+0.136)
link0_word_clk  150.01      158.91           162.79
link1_word_clk  150.01      209.12           148.68 (FAIL)
link2_word_clk  150.01      170.47           183.65
tx_clk          125.00      130.50 (+0.337)  107.84 (FAIL)
mgmt_rx_clk     125.00      184.06           178.13
==============  ==========  ===============  ===============

Seed 1, the committed seed of the flow, meets every clock, core_clk by only
0.016 ns. Seed 2 misses tx_clk and link1_word_clk. No hold violation was
reported on either. ``scripts/crossing_check.py`` found every crossing of
the clock plan in both routed reports and each within its bound, the
largest being 1.96 ns on the port register fields into tx_clk against
8.00 ns (seed 1). Seed 1 was packed by ``ecppack --compress`` into a
1,465,774-byte bitstream, which has not been loaded into a device. The
image uses the resources below (nextpnr's counts, the same on both seeds).

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
Logic cells       49,873  83,640     59.6 %  44,400
Flip-flop         40,178  83,640     48.0 %  -
EBR (DP16KD)      122     208        58.7 %  134
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

By unit the validators take 25,438 logic cells and 96 EBRs against 16,500
LUTs and 90 EBRs estimated, the encoders and packers 6,613, the MACs 6,677,
the link receivers 4,116, the management port 3,810 and the snapshot
publisher 1,419. The picture of this run's placement was replaced by
that of section 13, which shows the same floorplan.

10. Failing Paths
=================

The worst path of each failing clock of seed 2, and the worst core path, is
below.

==============  ========  ========  ======  ==========================================
Clock           Delay ns  Route ns  Levels  Path
==============  ========  ========  ======  ==========================================
tx_clk          9.27      7.80      6       feed pair 1 reader: retire decision to
                                            the retire count and the port-enable hold
link1_word_clk  6.73      5.32      4       link 1 framer: FIFO count compare to the
                                            synchronous clear of the FIFO write data
core_clk        10.98     8.78      10      validator 2 (passes): held record price,
                                            neighbour compare, reason, accept
==============  ========  ========  ======  ==========================================

All three are mostly routing. The feed reader drives both MACs of its pair,
whose pins are on the top and the bottom banks, and its retire decision
(one LUT) was placed between them, 40 tiles from its inputs and 47 from its
loads. Registering that decision near each side is the next step. Link 1's
framer drives the synchronous clear of its FIFO write-data register, which
sits beside the link's FIFO block RAM, placed 49 tiles away because the
validators hold three RAM rows. The core path starts at the held record
price of validator 2, 2.35 ns from the compare that uses it.

On seed 1 the worst core path is of the same kind (11.09 ns, 12 levels,
validator 2's held record into its decision), and the worst tx_clk path is
the same reader's (7.66 ns). Commit 9a32dd8 then counts datagrams and
frames from registered copies of the retire decision and gives the
cycle-4 and cycle-5 compares their own copy of the record fields.

11. Not Checked
===============

Only seeds 1 and 2 of commit 0075513 were routed, by hand with the flow's
options and timing allowed to fail, so the release sign-off of the full
image (``make pnr-full-signoff``, four seeds) has not been run. Hold
margins are not reported by the tool.


12. Sign-off on Four Seeds
==========================

``make pnr-full-signoff`` then ran on the RTL of commit 9a32dd8, seeds 1
to 4 side by side, without ``--timing-allow-fail``, with yosys 0.69 and
nextpnr-ecp5 0.11.1 (static placer, floorplan, router1). Each seed took
57 to 94 minutes. The routed timing is below, from the flow's timing
excerpts.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz       Seed 3 MHz       Seed 4 MHz
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       89.09 (FAIL)     103.69 (+1.467)  91.83 (+0.221)   97.03 (+0.805)
link0_word_clk  150.01      164.55           185.70           181.26           188.86
link1_word_clk  150.01      185.46           183.55           185.19           164.85 (+0.600)
link2_word_clk  150.01      206.10           174.98           182.78           183.25
tx_clk          125.00      139.66           131.06 (+0.370)  109.90 (FAIL)    136.30
mgmt_rx_clk     125.00      168.24           196.27           214.96           199.40
==============  ==========  ===============  ===============  ===============  ===============

Seeds 2 and 4 meet every clock, with no hold violation. Seed 1, the
committed seed, misses core_clk by 0.113 ns and seed 3 misses tx_clk by
1.099 ns, so the set does not meet the sign-off rule (the committed seed
and one other). The crossing check passed on seed 1: every crossing of the
clock plan was found and is within its bound. The image uses 49,822 LUT4,
40,307 flip-flops and 122 EBRs (seed 4), against 44,400 LUTs and 134 EBRs
estimated.

The failing path of each failing seed, and the worst core path of a
passing seed, are below.

=====  ========  ========  ========  ======  =========================================
Seed   Clock     Delay ns  Route ns  Levels  Path
=====  ========  ========  ========  ======  =========================================
1      core_clk  11.22     10.29     3       management staging level to validator 0's
                                             staging occupied flags
3      tx_clk    9.10      7.98      4       pair 2 MAC B enable to the reader's start
                                             decision and buffer read address
4      core_clk  10.31     8.47      8       snapshot publisher channel select through
                                             the level compare to its read index
4      link1     6.07      5.13      3       back-channel held flag through the load
                                             decode to the header shift enables
=====  ========  ========  ========  ======  =========================================

All four are routing across the die between units that the floorplan puts
far apart: the staging bus runs from the management port to three
validators on RAM rows 82, 46 and 22; the reader of a pair sits between
MACs on the top and bottom banks; the snapshot publisher reads all three
validators. Commits 86dafe9, e39e705, 07ed823 and 8d47e67 register each of
these at the far end (section 13).

13. Sign-off After the First Registers
======================================

``make pnr-full-signoff`` ran on a work tree of commit e39e705, which
registers the staging lines at each validator (86dafe9) and the reader's
links to its MACs (e39e705), with the tools and options of section 12.
Each seed took 58 to 109 minutes, with up to ten runs sharing the machine.
The routed timing is below.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz       Seed 3 MHz       Seed 4 MHz
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       97.12 (+0.814)   96.81 (+0.781)   97.83 (+0.889)   98.73 (+0.982)
link0_word_clk  150.01      182.02           174.00           177.65           182.95
link1_word_clk  150.01      196.43           181.26           184.06           185.01
link2_word_clk  150.01      166.67 (+0.666)  187.41           195.39           174.31
tx_clk          125.00      129.97 (+0.306)  116.20 (FAIL)    138.87 (+0.799)  142.27 (+0.971)
mgmt_rx_clk     125.00      184.98           202.92           201.49           176.77
==============  ==========  ===============  ===============  ===============  ===============

Seeds 1, 3 and 4 meet every clock with no hold violation, and seed 2
misses tx_clk by 0.606 ns, so the set meets the sign-off rule: the
committed seed and two of the other three pass. core_clk now passes on
every seed, by 0.781 to 0.982 ns. The crossing check passed on seed 1,
the largest register crossing being 1.64 ns on a held bundle against
6.67 ns, and seed 1 was packed by ``ecppack --compress`` into a
1,470,548-byte bitstream, which has not been loaded into a device. The
image uses 49,701 LUT4, 40,404 flip-flops and 122 EBRs (seed 1).

The worst core and tx_clk paths of each seed are below.

=====  ========  ========  ========  ======  =========================================
Seed   Clock     Delay ns  Route ns  Levels  Path
=====  ========  ========  ========  ======  =========================================
1      core_clk  10.30     7.56      13      validator 2: above-neighbour price
                                             through the order rule to the reject flag
1      tx_clk    7.69      6.58      4       pair 1 reader: phase to the buffer
                                             read address enable
2      tx_clk    8.61      7.31      5       pair 1 MAC A: byte select, placed beside
                                             the reader, to the CRC logic beside the
                                             pins (FAIL)
3      core_clk  10.22     8.39      8       snapshot publisher channel select to its
                                             read index
4      core_clk  10.13     8.47      7       management bus write to the port
                                             register enables
=====  ========  ========  ========  ======  =========================================

The seed-2 path is registered by commit a5a08d7 (a tail stage in each
MAC), the seed-3 core path by 07ed823 and the seed-4 core path by f5b4d34.
The validator's decision path (seed 1) has 13 levels and 7.56 ns of
routing and is left as it is, with 0.81 ns of slack.

The placement picture of this run was replaced by that of section 16.

14. Sign-off With the Snapshot and Back-channel Registers
=========================================================

``make pnr-full-signoff`` then ran on a work tree of commit 8d47e67, which
adds the snapshot publisher's level register (07ed823) and the
back-channel control register (8d47e67) to the RTL of section 13, with
the same tools and options. Each seed took 80 to 95 minutes beside other
runs. The routed timing is below.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz       Seed 3 MHz       Seed 4 MHz
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       95.90 (+0.683)   95.70 (+0.662)   95.01 (+0.586)   92.11 (+0.254)
link0_word_clk  150.01      160.46 (+0.434)  190.33           154.20 (+0.181)  143.20 (FAIL)
link1_word_clk  150.01      192.12           189.14           182.15           186.67
link2_word_clk  150.01      199.96           177.43           178.25           193.76
tx_clk          125.00      140.00 (+0.857)  144.40 (+1.075)  137.82 (+0.744)  149.34
mgmt_rx_clk     125.00      187.23           170.04           188.54           187.16
==============  ==========  ===============  ===============  ===============  ===============

Seeds 1, 2 and 3 meet every clock with no hold violation, and seed 4
misses link0_word_clk by 0.317 ns, so the set meets the sign-off rule.
tx_clk now passes on every seed, by 0.744 ns or more. The crossing check
passed on seed 1 and seed 1 was packed (1,463,681 bytes, not loaded into
a device). The image uses 49,710 LUT4, 40,490 flip-flops and 122 EBRs
(seed 1).

The worst paths that matter are below.

=====  ==============  ========  ========  ======  ==================================
Seed   Clock           Delay ns  Route ns  Levels  Path
=====  ==============  ========  ========  ======  ==================================
4      link0_word_clk  6.98      5.22      6       framer: synchronized read count
                                                   through the full compare to the
                                                   FIFO write-data clear (FAIL)
1      core_clk        10.43     8.67      6       validator 1: host-write stream
                                                   index through the staging
                                                   occupied flags to the work-row
                                                   top clear
4      core_clk        10.86     9.20      7       management bus write to the port
                                                   register enables
=====  ==============  ========  ========  ======  ==================================

The link path is the kind that failed on seed 2 of commit 0075513 (section
10); commit 005eb07 makes the full flag a register. The port-register path
is registered by commit f5b4d34. The host-write stream path starts at the
stream index beside the work row, 56 tiles from the staging flags, which
the placer put towards the management port; it has no register added.

15. Sign-off With the Port-register and MAC Tail Registers
==========================================================

``make pnr-full-signoff`` ran on a work tree of commit a5a08d7, which adds
the delayed port-register write (f5b4d34) and the MAC tail stage (a5a08d7)
to the RTL of section 14, with the same tools and options, beside up to
nine other runs. The routed timing of the seeds that finished is below.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz       Seed 3 MHz       Seed 4 MHz
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       94.62 (+0.542)   100.58 (+1.169)  97.62 (+0.867)   94.08 (+0.482)
link0_word_clk  150.01      156.10 (+0.260)  178.86           141.44 (FAIL)    150.92 (+0.040)
link1_word_clk  150.01      193.91           196.62           175.69           203.25
link2_word_clk  150.01      193.99           188.43           201.61           191.64
tx_clk          125.00      140.39           133.33 (+0.500)  125.25 (+0.016)  129.80 (+0.296)
mgmt_rx_clk     125.00      184.74           176.58           187.44           171.88
==============  ==========  ===============  ===============  ===============  ===============

Seeds 1, 2 and 4 meet every clock with no hold violation, and seed 3
misses link0_word_clk by 0.404 ns, so the set meets the sign-off rule.
Each seed took 81 to 129 minutes. The image uses 49,716 LUT4, 40,626
flip-flops and 122 EBRs (seed 1).

The worst core paths are now a validator's decision (above-neighbour
price through the order rule to ``accept_c6``, 10.57 and 10.63 ns, 8.07
to 8.55 ns of routing) on seeds 1 and 4. link0's word clock has the
smallest margin and fails on seed 3 by 0.404 ns, both on the framer's
path from its write count through the commit decision to the Gray
count's enable (6.63 and 7.07 ns, 5.33 and 5.78 ns of routing). It is the
third time that a path of a link framer fails on one seed of four
(sections 10, 14 and this one), and the register of commit 005eb07 does
not cover this one. The MAC tail stage did not keep the byte register
beside the CRC logic: on seed 2 the worst tx_clk path still runs 6.56 ns
from the registered CRC flag to the CRC logic, and passes.

16. Sign-off of the Current RTL
===============================

``make pnr-full-signoff`` ran on a work tree of commit 26e3b60, which adds
the framer's registered full flag (005eb07) and the back-channel start
gate (26e3b60) to the RTL of section 15, with the same tools and options.
Each seed took 81 to 88 minutes beside four other runs. The routed timing
is below.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz       Seed 2 MHz       Seed 3 MHz       Seed 4 MHz
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       96.59 (+0.758)   93.82 (+0.452)   102.85 (+1.388)  93.02 (+0.361)
link0_word_clk  150.01      155.96 (+0.254)  127.03 (FAIL)    171.00           162.50 (+0.512)
link1_word_clk  150.01      161.63 (+0.479)  163.91           169.00           167.53
link2_word_clk  150.01      171.59           166.28           192.31           182.75
tx_clk          125.00      128.07 (+0.192)  133.55           116.81 (FAIL)    138.10
mgmt_rx_clk     125.00      180.18           182.02           192.49           186.05
==============  ==========  ===============  ===============  ===============  ===============

Seeds 1 and 4 meet every clock with no hold violation, so the set meets
the sign-off rule (the committed seed and one other). Seed 2 misses
link0_word_clk by 1.206 ns and seed 3 misses tx_clk by 0.561 ns. The
crossing check passed on seed 1, and seed 1 was packed by ``ecppack
--compress`` into a 1,460,293-byte bitstream, which has not been loaded
into a device. The image uses 49,798 LUT4, 40,611 flip-flops and 122 EBRs
(seed 1). Its placement picture showed the three validators along their
RAM rows and the feed pairs and MACs towards their banks; it was replaced
by the picture of the release run (Release 1.0 Run Record, section 9).

The failing paths and the worst core path are below.

=====  ==============  ========  ========  ======  ==================================
Seed   Clock           Delay ns  Route ns  Levels  Path
=====  ==============  ========  ========  ======  ==================================
2      link0_word_clk  7.87      6.22      7       framer: training flags through the
                                                   frame checks to the first-training
                                                   register (FAIL)
3      tx_clk          8.56      7.27      5       pair 0 MAC A: tail-stage byte to
                                                   the CRC logic (FAIL)
4      core_clk        10.75     8.02      13      validator 0: above-neighbour price
                                                   through the order rule to
                                                   ``accept_c6``
=====  ==============  ========  ========  ======  ==================================

Both failures are long routes inside one unit. The MAC's tail stage was
placed with its byte select rather than beside the CRC logic and the
output cells, so the register did not shorten the wire; keeping it there
needs a placement constraint or the CRC moved before the register. The
link0 framer is spread over about 20 tiles on seed 2, and a framer path
of some kind has now failed on one seed of four in four runs (sections
10, 14, 15 and this one). The sign-off rule holds, but with one passing
seed besides the committed one, against two in sections 13 to 15.

17. Link and MAC Regions
========================

The regions of the Floorplan document were tried on the RTL of commit
26e3b60, with the same synthesis netlist, before they were adopted. Each
row below is one run of nextpnr-ecp5 with the static placer. The figures
are the placer's estimates after placement, which on the four seeds of
section 16 read 74.02 to 84.05 MHz for core_clk, 85.84 to 104.07 MHz for
tx_clk and 102.93 to 201.61 MHz for the link word clocks. Routed, those
seeds came out 15 to 27 % faster on core_clk, 23 to 36 % faster on tx_clk
and between 9 % slower and 23 % faster on the link word clocks, so an
estimate only ranks variants roughly.

=======  ====  ==============================  ========  ========  =================  ==========================
Variant  Seed  Regions                         core MHz  tx MHz    link word MHz      Outcome
=======  ====  ==============================  ========  ========  =================  ==========================
before   1     block RAM rows only             79.78     104.07    147.97 to 181.06   section 16
1        3     link word domain and core-side  53.95     109.45    183.72 to 204.46   routing stopped after
               receiver, MAC tails                                                    2,053 s, 140,000 arcs left
2        1, 2  as 1, with 60 flip-flops of     none      none      none               legaliser did not finish
               each link and 12 of each MAC                                           in 25 minutes, stopped
               tail bound before placement
3        1     MAC tails only                  75.05     101.84    110.71 to 181.42   stopped while routing
4        1     link word domain only           71.40     102.08    171.97 to 213.04   routed, below
5        1     link word domain, MAC tails     71.43     100.81    173.64 to 204.96   stopped while routing
=======  ====  ==============================  ========  ========  =================  ==========================

The static placer's analytical stage does not see regions. Only its
legaliser moves a constrained cell into its region, and the cells around
it stay where the analytical stage left them. With the core-side receiver
in the link box (variant 1) every path from the receiver to the validator
and the register bank crossed the die, and the core_clk estimate fell
below every earlier seed. Variant 2 bound some flip-flops of each region
to sites before placement, so that the analytical stage would pull the
rest towards them, but the legaliser then ran for more than 25 minutes on
all three runs without finishing. Holding only the word domain (variant 4)
raised the link word clocks by 24 to 72 MHz against the same seed before
and left core_clk and tx_clk within the range of the earlier seeds.
Routed, variant 4 gave the figures below against seed 1 of section 16, on
the same netlist. The links and tx_clk gained, and core_clk missed by
0.086 ns on a path that no region touches: the snapshot packer's words RAM
read (``words_ram`` by the retire index) through a 10-level subtract into
``used``, 11.20 ns with 9.00 ns of routing. Every crossing was within its
bound, the held bundles at 1.64 to 2.51 ns of 6.67 ns.

==============  ==========  ==================  ==================
Clock           Target MHz  Section 16, seed 1  Variant 4, seed 1
==============  ==========  ==================  ==================
core_clk        90.00       96.59               89.31 (FAIL)
link0_word_clk  150.01      155.96              171.67
link1_word_clk  150.01      161.63              183.92
link2_word_clk  150.01      171.59              173.91
tx_clk          125.00      128.07              140.92
mgmt_rx_clk     125.00      180.18              173.73
==============  ==========  ==================  ==================

Variant 5, which adds the MAC tails, was committed for the release
(commit ccf6e85). On the release RTL all four seeds then stayed in the
static placer's final legalisation for more than 40 minutes, where the
same script had placed the old RTL in about 26 minutes all told, and the
run was stopped. The release was run again with the block RAM rows only
(commit 637ca39), and the regions stay open in the README.
