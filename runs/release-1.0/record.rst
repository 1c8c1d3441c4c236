.. ===========================================================================
.. record.rst : release 1.0, one make release from a clean checkout
.. ===========================================================================

=======================
Release 1.0 Run Record
=======================

1. Run
======

``make release`` was run once, as one command, on a clean clone of commit
41210cce058c09a40375671b9665896c69a68526 with an empty build folder. It
ran the stages of the Run Records, section 5, side by side with eight job
slots: synthesis, the four seeds of the full image with the block RAM rows
of flow/floorplan.py, the long runs, line coverage, the netlist smoke test
and the Icarus four-state run, then the seed summary, the crossing check,
the pack of seed 1 and the summary. The tools were Yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1 with the static placer, ecppack,
Verilator 5.046 and Icarus Verilog 13.

The release **failed**: the committed seed 1 misses tx_clk, so the seed set
does not meet the sign-off rule (the committed seed and at least one of the
three others). Every other figure of the release met its bound. The
summary's verdict was

    Timing and Device Use: the seed set does not meet the sign-off rule
    (the committed seed and one other)

Section 10 names the RTL change made for the misses and what of it was run.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing, with no allow-fail or
allow-unconstrained option. Each cell gives Fmax in MHz and slack in ns.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1           Seed 2           Seed 3           Seed 4
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       102.43 / +1.348  94.49 / +0.528   98.81 / +0.991   102.55 / +1.360
link0_word_clk  150.01      157.70 / +0.325  137.29 / -0.618  167.84 / +0.708  175.25 / +0.960
link1_word_clk  150.01      163.37 / +0.545  171.32 / +0.829  176.77 / +1.009  168.41 / +0.728
link2_word_clk  150.01      185.87 / +1.286  189.43 / +1.387  182.85 / +1.197  200.96 / +1.690
mgmt_rx_clk     125.00      194.40 / +2.856  208.59 / +3.206  196.81 / +2.919  187.69 / +2.672
tx_clk          125.00      124.01 / -0.064  120.88 / -0.273  115.42 / -0.664  137.57 / +0.731
==============  ==========  ===============  ===============  ===============  ===============

The result of each seed is below. Seed 4 routed with up to 13,000 overused
wires for most of its run and took 3.5 hours.

====  ======  ==========  =======  ========================================================
Seed  Result  Hold viol.  Seconds  Cause
====  ======  ==========  =======  ========================================================
1     FAIL    0           3,032    tx_clk 124.01 MHz of 125.00 MHz
2     FAIL    0           3,620    link0_word_clk 137.29 MHz of 150.01 MHz; tx_clk 120.88
                                   MHz of 125.00 MHz
3     FAIL    0           3,097    tx_clk 115.42 MHz of 125.00 MHz
4     pass    0           12,591   -
====  ======  ==========  =======  ========================================================

Hold. No seed has a hold violation. nextpnr-ecp5 checks hold on every path
between registers of one clock or of related clocks and prints only the
violations, so no hold margin is reported, and paths between unrelated
clocks are not checked for hold.

The failing paths were read in the nextpnr logs. They are below.

====  ==============  ========  ========  ======  ==================================================
Seed  Clock           Delay ns  Route ns  Levels  Path
====  ==============  ========  ========  ======  ==================================================
1     tx_clk          8.06      6.95      4       pair 0, MAC A: tail stage (tile 81,87) to the
                                                  FCS register (tile 23,30), one net of 5.32 ns
2     tx_clk          8.27      7.16      5       pair 1 reader: sequencer phase through the step
                                                  decision to the buffer address enable (tile
                                                  109,49 to 21,59, one net of 4.36 ns)
2     link0_word_clk  7.28      5.63      7       framer: CRC, type and space flags through the
                                                  frame decision to the mode register
3     tx_clk          8.66      7.37      5       pair 0, MAC A: tail stage to the FCS register
====  ==============  ========  ========  ======  ==================================================

The A ports of every pair leave from the top edge and the B ports from the
bottom edge (Pin and Bank Plan). The placer put each pair's reader, header
logic and byte select near the feed buffer and one of its two MACs, so the
other MAC's single tail stage and FCS were stretched across the die. The
core clock met on every seed with 0.53 to 1.36 ns; its worst paths were the
snapshot read to a validator's capture (seed 1, 9.76 ns, 8.47 ns of
routing) and a start-of-day clear enable (seed 2, 10.58 ns).

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1 and
every one was within its bound. The rows below are the worst of each kind
over the three links or the four pairs.

=======================  ===========================================  =========  ========  ========  ====================
Clocks                   Data                                         Endpoints  Worst ns  Bound ns  Result
=======================  ===========================================  =========  ========  ========  ====================
link_clk[n] -> core_clk  record FIFO write count                      8 each     1.11      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                       8 each     1.41      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained    3 each     1.42      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                           1 each     1.50      6.67      pass
core_clk -> link_clk[n]  held bundle                                  82 each    1.63      6.67      pass
core_clk -> tx_clk       descriptor write count                       16         1.18      8.00      pass
tx_clk -> core_clk       retire count                                 16         1.59      8.00      pass
core_clk -> tx_clk       flush request                                4          1.01      8.00      pass
tx_clk -> core_clk       flush acknowledge                            4          1.37      11.10     pass
core_clk -> tx_clk       port enable                                  8          1.65      8.00      pass
core_clk -> tx_clk       other port register fields                   1,600      1.84      8.00      pass
core_clk -> tx_clk       counter request                              4          1.17      8.00      pass
tx_clk -> core_clk       counter acknowledge                          4          1.14      11.10     pass
tx_clk -> core_clk       counter hold                                 384        1.64      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                           3          0.92      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                           16         0.96      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                           3          1.15      8.00      pass
core_clk -> tx_clk       reply slot count                             3          0.92      8.00      pass
tx_clk -> core_clk       reply read count                             3          1.13      8.00      pass
tx_clk -> core_clk       reply sent count                             16         1.20      8.00      pass
any -> core_clk          clock-alive toggles                          4          1.21      11.10     pass
=======================  ===========================================  =========  ========  ========  ====================

The record FIFO words, descriptor RAM, feed buffer, receive buffer, reply
buffer and lengths and the PLL lock have no register path and are bounded
by design (Clock and Reset Plan). The word-domain and FIFO resets (worst
6.55 ns), the power reset, the transmit reset and the receive reset have no
bound: their assertion is asynchronous and their release is synchronized in
the destination domain.

4. Device Use
=============

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              51,125  83,640     61.1 %  44,400
Flip-flop         41,205  83,640     49.3 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The units are compared below with their estimates.

============================================  =====  =========  ===========  =======  ========  ==========
Unit                                          Count  LUT4 est.  LUT4 placed  Of est.  EBR est.  EBR placed
============================================  =====  =========  ===========  =======  ========  ==========
Link receiver, deskew, CRC, sequence, credit  3      4,500      4,241        94 %     9         6
Shadow-book validator                         3      16,500     24,986       151 %    90        96
FAST encoder and packer                       3      7,500      6,489        87 %     9         9
Snapshot publisher                            1      2,500      2,078        83 %     4         3
Feed transmit MAC with UDP/IP framing         8      9,600      6,647        69 %     16        0
Management port, register bus, counters, log  1      3,000      4,483        149 %    6         8
Clock, reset and link monitors                1      800        219          27 %     0         0
Complete image                                -      44,400     51,125       115 %    134       122
============================================  =====  =========  ===========  =======  ========  ==========

5. Baseline per Hierarchy
=========================

The placed cells of seed 1 were counted per hierarchy by
scripts/hierarchy_report.py. The figures below, written by it to
hierarchy.tsv beside this record, are the baseline of the next change: a
validator or an encoder may then use at most the last column. The counting
rule and its limits are in the README's known issues.

===============  ======  =====  ===  ==========
Hierarchy        LUT4    FF     EBR  LUT4 +10 %
===============  ======  =====  ===  ==========
validator0       9,382   8,091  32   10,320
validator1       7,782   7,062  32   8,560
validator2       7,822   7,147  32   8,604
encoder0         1,043   404    0    1,147
encoder1         1,040   406    0    1,144
encoder2         1,016   407    0    1,117
packer0          1,122   465    3    1,234
packer1          1,136   463    3    1,249
packer2          1,132   462    3    1,245
link0            1,497   1,486  2    -
link1            1,370   1,472  2    -
link2            1,374   1,462  2    -
snapshot         928     336    0    -
snapshot_packer  1,150   487    3    -
feed_pair0       1,671   1,492  0    -
feed_pair1       1,668   1,492  0    -
feed_pair2       1,651   1,492  0    -
feed_pair3       1,657   1,493  0    -
management       4,483   4,927  8    -
monitors         219     147    0    -
other            1,982   12     0    -
total            51,125  41,205 122  -
===============  ======  =====  ===  ==========

Validator 0 counts about 1,600 LUT4 more than the other two. The counting
assigns a cell by its name, and some cells of the links and the register
bank carry a validator's name (README known issues), so the three are not
directly comparable. The baseline is taken with the same rule as the growth
check that will read it.

6. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below.

===============  ======  ============  ================  =======  ===========
Run              Result  Simulated us  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ================  =======  ===========
long_random      pass    9,090.2       625.4             10,300   0.0
long_rate        pass    5,070.0       617.8             7,070    0.0
long_pass_rate   pass    6,624.7       462.0             6        0.0
long_link_burst  pass    2,175.0       -                 0        0.0
===============  ======  ============  ================  =======  ===========

The rates of each channel are below, in millions a second. The rate run
offers one record every 250 ns per channel in eight-record messages; the
burst run sends 64-record messages with no gap, so the link credit sets its
rate. Both run every link clock at or above nominal. The offered and link
burst rates must reach their bounds (4 M and 9.375 M, no window) and every
record sent must be published; the carried and feed update rates are
reported only.

=======  =======  =======  ======  =========  ============  ==========  ========
Channel  Offered  Carried  Sent    Published  Feed updates  Link burst  Best 128
=======  =======  =======  ======  =========  ============  ==========  ========
0        4.001    4.001    20,000  20,000     4.001         9.376       9.399
1        4.001    4.002    20,000  20,000     4.001         9.377       9.399
2        4.000    4.001    20,000  20,000     4.001         9.376       9.399
=======  =======  =======  ======  =========  ============  ==========  ========

The worst latency over the long runs is 625.4 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 627.2 ns (bound 2,000 ns).

7. Coverage, Smoke Test and Four-State Run
==========================================

The short set of the top-level testbench on both images hit 2,600 of the
2,733 RTL lines, 95.1 % (bound 90 %). By folder the lowest is rtl/feed at
90.0 % (368 of 409) and rtl/validator is at 100.0 % (523 of 523).

The gate netlist of the full image ran random_small and passed: 635.8 us
simulated, worst latency 590.0 ns over 52 samples, A/B skew 0.0 ns. The
netlist build leaves out the crossing Gray-step assertions (GATE_NETLIST),
and the record FIFO assertions and the entries-in-reset check were not run
because their nets are not kept in the netlist.

Both images ran in Icarus from power-on through reset release and passed:
30 of 30 monitors (pass-through) and 33 of 33 (full) armed, no unknown value
in 21,000 ns.

8. Pack
=======

ecppack packed seed 1 into mdp_top.bit, 1,457,231 bytes. Seed 1 misses
tx_clk, so this bitstream is not a release image. It has not been loaded
into a device.

9. Placement
============

The picture shows seed 1. The validators (blue) fill the middle of the die
along their RAM rows 22, 46 and 82; the links (red) spread along row 46 and
up the right edge; the MACs (orange) sit in the lower corners and the right
edge, beside the feed buffers, and not along the top edge where the A ports
are.

.. image:: placement.png

10. After the Run
=================

Commit 2286885 changes the RTL for the three failing path types of
section 2, without changing pins or clocks:

- the link framer registers the type, space and mode terms of its frame
  decision a cycle ahead, so only the CRC result joins at the evaluation,
  with an assertion that compares both forms;
- each feed MAC has three tail stages between its byte select and its FCS
  logic instead of one, the same on A and B;
- the reader registers the buffer address beside the buffer, with one more
  stream stage, and the retire delay counts both;
- the packer reads the retiring descriptor's word count a cycle ahead, the
  core path that failed in the routed link-region trial (Full Image Trials,
  section 17), with an assertion against the RAM.

On that commit the link unit test (31 of 31), the transmit unit test (16 of
16), the transmit planted-fault table (55 of 55, with a new row that reads
the wrong words entry and is caught by the new assertion), the top-level
short set (31 of 31, worst latency 641.7 ns, A/B skew 0.0 ns) and lint of
both images passed. A planted change that drops the space term from the
registered frame-fault term made the new framer assertion fail in the link
unit test. ``make release`` was not run on that commit, and its four
seeds, started with ``make pnr-full-signoff``, had not finished routing
when work stopped; section 11 gives what they had reached.

The third attempt at link regions was made on the release RTL: the link
word-domain regions alone (variant 4 of Full Image Trials, section 17,
which had placed and routed on the RTL of commit 26e3b60) held all four
seeds in the static placer's final legalisation of 63,910 cells from
10:29 to 11:46 of the run, 77 minutes with no further log line, and the
runs were stopped. With variant 5 (link and MAC regions) and variant 2
(anchored flip-flops) this makes three region floorplans that the placer
did not legalise; the release places with the block RAM rows only.

11. Seeds of Commit 2286885
===========================

The four seeds were started with ``make pnr-full-signoff`` on a clean clone
of commit 2286885. The figures below are the placer's estimates after
placement, which rank variants only roughly (Full Image Trials, section
17); none of these seeds had been routed when work stopped.

==============  ==========  ======  ======  ======  ======
Clock           Target MHz  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ======  ======  ======  ======
core_clk        90.00       67.15   67.44   73.05   72.68
link0_word_clk  150.01      144.01  115.21  128.01  122.38
link1_word_clk  150.01      139.04  119.47  178.67  164.58
link2_word_clk  150.01      218.58  164.45  181.85  191.39
tx_clk          125.00      62.98   91.12   102.08  90.11
mgmt_rx_clk     125.00      202.14  188.01  207.34  207.34
==============  ==========  ======  ======  ======  ======

These estimates are below those of the release run's seeds (core_clk 70.16
to 81.10 MHz, tx_clk 83.14 to 98.95 MHz), whose routed figures came out 26
to 37 % (core_clk) and 33 to 39 % (tx_clk) higher. Whether the change closes tx_clk is
therefore not known, and the release has to be run again on it. The
mutation row of the CI planted-fault table that changed the frame
decision was moved to the new line (row 1) and is caught.
