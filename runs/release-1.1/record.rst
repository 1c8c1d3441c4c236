.. ===========================================================================
.. record.rst : release 1.1, trade entries, one make release
.. ===========================================================================

=======================
Release 1.1 Run Record
=======================

1. Run
======

``make release`` was run once, as one command, on a clean clone of commit
5a72cc69a1f8b99ff330709b0cf04712664853f6 with an empty build folder. The
commit adds trade entries (record action 3, template 4) to release 1.0 on
the same pins, banks, clocks, PLL settings and floorplan. The release first
compared the LPF, the device options and the clock primitives with commit
f709a6a, then ran synthesis, the four seeds of the full image with the block
RAM rows of flow/floorplan.py, the long runs, line coverage, the netlist
smoke test, the Icarus four-state run and the growth check side by side with
eight job slots, and ended with the seed summary, the crossing check, the
pack of seed 1, the count per hierarchy and the summary. The tools were
Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with the static placer,
ecppack, Verilator 5.046 and Icarus Verilog 13. The run took 3,062 s
(51 minutes), beside one place-and-route trial of the same commit.

The release **passed**. Every seed met every clock, with no allow-fail or
allow-unconstrained option, and every other figure met its bound. The
summary's verdict was

    Every check of the release passed.

One earlier start of the command on the same commit stopped at once,
because its log file had been written into the clone and the tree check
refused the untracked file. No stage had run. The log was then written
outside the clone.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing. Each cell gives Fmax in
MHz and slack in ns.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz / ns  Seed 2 MHz / ns  Seed 3 MHz / ns  Seed 4 MHz / ns
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       91.88 / +0.227   102.82 / +1.385  92.07 / +0.250   100.68 / +1.179
link0_word_clk  150.01      205.63 / +1.803  187.23 / +1.325  197.55 / +1.604  194.97 / +1.537
link1_word_clk  150.01      205.17 / +1.792  203.79 / +1.759  196.97 / +1.589  185.74 / +1.282
link2_word_clk  150.01      213.17 / +1.975  210.75 / +1.921  194.33 / +1.520  181.06 / +1.143
mgmt_rx_clk     125.00      203.09 / +3.076  188.79 / +2.703  197.90 / +2.947  194.40 / +2.856
tx_clk          125.00      136.95 / +0.698  131.61 / +0.402  135.37 / +0.613  132.07 / +0.428
==============  ==========  ===============  ===============  ===============  ===============

The result of each seed is below.

====  ======  ==========  =======
Seed  Result  Hold viol.  Seconds
====  ======  ==========  =======
1     pass    0           2821
2     pass    0           2570
3     pass    0           2472
4     pass    0           2453
====  ======  ==========  =======

Hold. No seed has a hold violation. nextpnr-ecp5 prints only hold
violations and no margin, and paths between unrelated clocks are not
checked for hold.

The worst core_clk path of each seed is below. Each is a long route between
or inside units, with at most ten LUT levels.

====  ========  ========  ======  ===========================================================
Seed  Delay ns  Route ns  Levels  Path
====  ========  ========  ======  ===========================================================
1     10.88     9.41      6       pair 2 packer: a retire register into the stage merge and
                                  its carry chain
2     9.73      7.53      10      snapshot register slice to the pair 3 packer's byte count
3     10.86     9.57      5       snapshot walk state to a channel 1 validator issue register
4     9.93      8.10      8       snapshot instrument to a channel 1 validator clock enable
====  ========  ========  ======  ===========================================================

core_clk keeps 0.227 to 1.385 ns (2 to 12 % of its period) and remains the
closest clock. tx_clk keeps 0.402 to 0.698 ns. Its worst paths on seeds 1
to 3 are the transmit reset register to a reader reset input (6.6 to 6.9 ns
of routing, no logic), and on seed 4 the reader's count into its ready
register (9 levels, 7.57 ns).

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1, and
every one was within its bound. The rows below are the worst of each kind.

=======================  =========================================  =========  ========  ========  ======
Clocks                   Data                                       Endpoints  Worst ns  Bound ns  Result
=======================  =========================================  =========  ========  ========  ======
link_clk[n] -> core_clk  record FIFO write count                    8 each     1.13      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                     8 each     1.43      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained  3 each     1.57      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                         1 each     1.46      6.67      pass
core_clk -> link_clk[n]  held bundle                                82 each    2.37      6.67      pass
core_clk -> tx_clk       descriptor write count                     16         1.22      8.00      pass
tx_clk -> core_clk       retire count                               16         1.38      8.00      pass
core_clk -> tx_clk       flush request                              4          1.36      8.00      pass
tx_clk -> core_clk       flush acknowledge                          4          1.23      11.10     pass
core_clk -> tx_clk       port enable                                8          2.40      8.00      pass
core_clk -> tx_clk       other port register fields                 1,600      2.93      8.00      pass
core_clk -> tx_clk       counter request                            4          1.12      8.00      pass
tx_clk -> core_clk       counter acknowledge                        4          1.00      11.10     pass
tx_clk -> core_clk       counter hold                               384        1.95      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                         3          0.92      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                         16         1.13      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                         3          0.97      8.00      pass
core_clk -> tx_clk       reply slot count                           3          0.94      8.00      pass
tx_clk -> core_clk       reply read count                           3          0.92      8.00      pass
tx_clk -> core_clk       reply sent count                           16         1.13      8.00      pass
any -> core_clk          clock-alive toggles                        4          0.96      11.10     pass
=======================  =========================================  =========  ========  ========  ======

The record FIFO words, descriptor RAM, feed buffer, receive buffer, reply
buffer and lengths and the PLL lock have no register path and are bounded
by design (Clock and Reset Plan). The word-domain and FIFO resets (worst
8.26 ns), the power reset, the transmit reset and the receive reset have no
bound, because their assertion is asynchronous and their release is
synchronized in the destination domain.

4. Device Use and Growth
========================

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              52,958  83,640     63.3 %  44,400
Flip-flop         42,967  83,640     51.4 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The growth bar is judged on each unit synthesized alone by
``scripts/unit_growth.py``, the script of the Unit Growth Baseline Record,
on commit f709a6a and on the release commit. The validator and the encoder
may grow by a tenth in LUT4 with no added EBR. The routed counts of seed 1
(hierarchy.tsv beside this record) are given beside them. They name each
packed cell after a neighbouring net, which moves about 1,700 LUT4 between
units from run to run, so they are not used for the bar.

===========  =========  ==============  ===========  =====  =========  =================
Unit         Resource   Alone, f709a6a  Alone, now   Bar    Result     Routed, channel 0
===========  =========  ==============  ===========  =====  =========  =================
validator    LUT4       6,059           6,533        6,664  pass       8,247
validator    EBR        32              32           32     pass       32
encoder      LUT4       949             975          1,043  pass       1,046
encoder      EBR        0               0            0      pass       0
packer       LUT4       823             820          -      reported   1,100
===========  =========  ==============  ===========  =====  =========  =================

The validator grew by 7.8 % and the encoder by 2.7 %. The routed validators
count 8,247, 8,271 and 8,301 LUT4 (release 1.0 7,810, 7,756 and 9,524), and
the encoders 1,046, 1,023 and 1,043 (1,012, 1,006 and 996).

5. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below. The
long random run carries trades as about a quarter of its records.

===============  ======  ============  ======  ================  =======  ===========
Run              Result  Simulated us  Wall s  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ======  ================  =======  ===========
long_random      pass    8948.4        121     664.8             10816    0.0
long_rate        pass    5070.4        81      674.1             3446     0.0
long_worst       pass    5276.0        71      657.4             6        0.0
long_pass_rate   pass    6625.2        83      471.9             6        0.0
long_link_burst  pass    2175.4        43      -                 0        0.0
===============  ======  ============  ======  ================  =======  ===========

The rates of each channel are below, in millions a second. The rate run
offers one record every 250 ns per channel in eight-record messages. The
burst run sends 64-record messages with no gap, so the link credit sets its
rate.

=======  =======  =======  =====  =========  ============  ==========  ========
Channel  Offered  Carried  Sent   Published  Feed updates  Link burst  Best 128
=======  =======  =======  =====  =========  ============  ==========  ========
0        4.001    4.001    20000  20000      4.001         9.376       9.391
1        4.001    4.002    20000  20000      4.001         9.377       9.391
2        4.000    4.001    20000  20000      4.001         9.376       9.391
=======  =======  =======  =====  =========  ============  ==========  ========

The worst-datagram run (long_worst) alternates Trade and BookUpdate records
in every eight-record message, on instruments whose prices lie at least
2^27 ticks apart, with sizes and instrument sequences of at least 2^28 set
by a host resync before the timed part. Every datagram then costs 244 bytes
on the wire, and the feed keeps 2.5 % of margin (Interface Budgets,
section 1). The run fails unless its offered and carried rates reach 4 M/s,
every record is published and 244-byte frames appear on both ports of every
channel pair.

=======  =======  =======  =====  =========  ============  ==========  ==========
Channel  Offered  Carried  Sent   Published  Feed updates  244 B on A  244 B on B
=======  =======  =======  =====  =========  ============  ==========  ==========
0        4.001    4.001    20000  20000      4.001         2500        2500
1        4.001    4.002    20000  20000      4.001         2500        2500
2        4.000    4.001    20000  20000      4.000         2500        2500
=======  =======  =======  =====  =========  ============  ==========  ==========

The worst latency over the long runs is 674.1 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 674.7 ns (bound 2,000 ns).
This is 24.7 ns above release 1.0. The record stage (up to 89 ns) and the
descriptor register (11.1 ns) added for this release raise the planned total
to 756.8 ns (Interface Budgets, section 2), and a datagram sees the stage's
delay only when its closing record reaches the stage in a slot cycle. long_worst measures latency
on only 6 datagrams, because its ports are busy by design.

6. Coverage, Smoke Test and Four-State Run
==========================================

The short set of the top-level testbench on both images hit the RTL lines
below (bound 90 %).

=============  =========  =====  ========
Folder         Lines hit  Lines  Coverage
=============  =========  =====  ========
rtl            20         20     100.0 %
rtl/feed       401        442    90.7 %
rtl/link       406        420    96.7 %
rtl/mgmt       832        902    92.2 %
rtl/top        60         60     100.0 %
rtl/tx         463        470    98.5 %
rtl/validator  556        557    99.8 %
total          2,738      2,871  95.4 %
=============  =========  =====  ========

The gate netlist of the full image ran random_small and passed: 636.1 us
simulated, worst latency 645.9 ns, A/B skew 0.0 ns. The netlist wrapper
reads records at the record stage in front of each validator. The netlist
build leaves out the crossing Gray-step assertions (GATE_NETLIST), and the
record FIFO assertions and the entries-in-reset check were not run because
their nets are not kept in the netlist.

Both images ran in Icarus from power-on through reset release and passed:
30 of 30 monitors (pass-through) and 33 of 33 (full) armed, no unknown value
in 21,000 ns.

7. Pins, Clocks and Pack
========================

``scripts/check_frozen.py`` compared 188 items with commit f709a6a: every
LPF statement, the device options and the instances core_pll, tx_pll and
the link word divider. It found no difference. The check was seen to fail
on a copy with a moved pin (Flow Checks record, section 4).

ecppack packed seed 1 into mdp_top.bit, 1,511,287 bytes. It has not been
loaded into a device.

8. Placement
============

The picture shows seed 1. The validators fill the middle of the die along
their RAM rows, and the A and B ports of every pair leave from the top left
and the bottom right, as in release 1.0.

.. image:: placement.png

9. Before and After
===================

The release is compared below with release 1.0 (commit f709a6a).

============================  ==========================  ==========================
Item                          Release 1.0                 Release 1.1
============================  ==========================  ==========================
core_clk, seeds 1 to 4        97.84, 93.64, 95.48, 98.61  91.88, 102.82, 92.07,
                                                          100.68
core_clk slack                +0.432 to +0.970 ns         +0.227 to +1.385 ns
tx_clk, seeds 1 to 4          133.14 to 145.60            131.61 to 136.95
Link word clocks              171.32 to 216.87            181.06 to 213.17
LUT4, flip-flops, EBR         51,135, 41,531, 122         52,958, 42,967, 122
Worst latency, long runs      649.4 ns                    674.1 ns
Worst-datagram rate           not run                     4.000 to 4.001 M/s, 244 B
Line coverage                 95.2 %                      95.4 %
Short set                     31 runs                     36 runs
Bitstream                     1,460,929 bytes             1,511,287 bytes
============================  ==========================  ==========================

10. Trials Before the Release
=============================

The full image was placed and routed three times with ``make
pnr-full-signoff`` before the release, each on a worktree of one commit.
The release was the first ``make release`` of the trade entries that
reached its stages.

=======  ================================  ==================================================
Commit   Seeds passed                      Misses and worst paths
=======  ================================  ==================================================
74ac282  1, 3, 4                           tx_clk 124.18 MHz on seed 2 (-0.053 ns), a
                                           management reply buffer EBR output through one LUT
                                           (4.44 ns of logic, 3.61 ns of routing); core_clk
                                           92.77 to 104.43 MHz
c16898f  2, 3, 4                           core_clk 89.40 MHz on seed 1, and 90.02 MHz on
                                           seed 2 (+0.002 ns)
5a72cc6  1, 2, 3, 4                        the release RTL; the same figures as the release
=======  ================================  ==================================================

Commit 74ac282 holds the register stages alone: the packer's descriptor
word before the descriptor RAM, a register slice after the snapshot
gearbox and a one-record stage between each link core and its validator.
The three routes of release 1.0 that they cut did not return, but core_clk
gained little (slack +0.332 to +1.535 ns against +0.432 to +0.970 ns),
because the next paths were again long routes between units.

On commit c16898f, which adds the trade logic, every seed's worst core_clk
path ran from a validator or the snapshot walk into the walk's channel
register: the walk's instrument or state reached a validator's issue logic,
whose snapshot ready came back to the walk in the same cycle, 11.19 ns with
9.35 ns of routing on seed 1. Commit 5a72cc6 registers each validator's
snapshot take in the publisher, so the return leg ends at a flip-flop. The
validator takes a request only in the first cycle of a slot, so the
request, which now stays valid one cycle after its take, is never taken
twice, and a simulation assertion checks that. The same commit registers
the packer's decoded retire count, which seeds 2 and 3 of commit 74ac282
had shown in front of the words RAM address (13 to 17 levels).

11. Not Checked
===============

The items below were not run or not measured in this release.

- The hold margin, which nextpnr does not print, and hold between
  unrelated clocks.
- The reset crossings, which have no routed bound.
- The bitstream was not loaded into a device.
- Placement regions for the links and MACs, which did not legalise in
  release 1.0 and were not tried again.
- The management reply buffer path that failed seed 2 of commit 74ac282
  was not changed, and it met timing on every seed of the release.
