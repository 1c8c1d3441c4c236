.. ===========================================================================
.. record.rst : release 1.3, member recovery, crossing fix, seed regression
.. ===========================================================================

=======================
Release 1.3 Run Record
=======================

1. Run
======

``make release`` was run as one command on a clean clone of commit
dc519a3 with an empty build folder, under ``env -i`` with only PATH, an
empty HOME and TMPDIR=/tmp. Against release 1.2 (commit c73d712) the
commit takes a new link read count only when two successive synchronized
samples agree, in the link framer and the management receiver, and adds the
member recovery procedure, the member-side decoder, the captures and member
runs of the top-level testbench, the long run long_full_books, the tests of
the Functional Specification, section 6, that were missing, and the seed
regression. Pins, banks, clocks, PLL settings, templates, feed format and
floorplan are those of release 1.0.

The release compared the LPF, the device options and the clock primitives
with commit f709a6a, then ran synthesis, the four seeds of the full image
with the block RAM rows of flow/floorplan.py, the long runs with their
member runs, line coverage, the netlist smoke test, the Icarus four-state
run, the growth check and the seed regression side by side, and ended with
the seed summary, the crossing check, the pack of seed 1, the count per
hierarchy and the summary. Each stage's stamp held the versions of the
tools it ran: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with the
static placer, ecppack, Verilator 5.046, Icarus Verilog 13 and Python
3.11.7. The run took 3,964 s (66 minutes) on the 15-core build machine.
For part of it a clean-clone CI run, ``MODEL_THREADS=3 make model`` and the
link receiver's out-of-context place and route ran beside it.

The release **passed**. Every seed met every clock, with no allow-fail or
allow-unconstrained option, every clock met its 5 % target on every seed,
and every other figure met its bound. The summary's verdict was

    Every check of the release passed.

This was the only release run of commit dc519a3. No stage failed.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing. Each cell gives Fmax in
MHz and slack in ns. The target is every clock at least 5 % above its
frequency on every seed: core_clk 94.5 MHz, tx_clk and mgmt_rx_clk
131.25 MHz and the link word clocks 157.5 MHz.

==============  ==========  ==========  ===============  ===============  ===============  ===============
Clock           Constraint  5 % target  Seed 1 MHz / ns  Seed 2 MHz / ns  Seed 3 MHz / ns  Seed 4 MHz / ns
==============  ==========  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       94.50       108.67 / +1.909  103.95 / +1.491  103.56 / +1.455  98.75 / +0.984
link0_word_clk  150.01      157.50      189.11 / +1.378  194.40 / +1.522  190.59 / +1.419  184.09 / +1.234
link1_word_clk  150.01      157.50      175.75 / +0.976  190.99 / +1.430  208.51 / +1.870  200.20 / +1.671
link2_word_clk  150.01      157.50      197.78 / +1.610  214.78 / +2.010  188.96 / +1.374  208.46 / +1.869
mgmt_rx_clk     125.00      131.25      186.60 / +2.641  189.86 / +2.733  196.39 / +2.908  207.25 / +3.175
tx_clk          125.00      131.25      157.70 / +1.659  147.12 / +1.203  152.95 / +1.462  147.34 / +1.213
==============  ==========  ==========  ===============  ===============  ===============  ===============

The closest clock to its target is core_clk on seed 4, 4.5 % above
94.5 MHz, then link1_word_clk on seed 1, 11.6 % above 157.5 MHz, and tx_clk
on seed 2, 12.1 % above 131.25 MHz. The result of each seed is below.

====  ======  ========================  ==========  =======
Seed  Result  Worst slack               Hold viol.  Seconds
====  ======  ========================  ==========  =======
1     pass    link1_word_clk +0.976 ns  0           2100
2     pass    tx_clk +1.203 ns          0           3497
3     pass    link2_word_clk +1.374 ns  0           2448
4     pass    core_clk +0.984 ns        0           3542
====  ======  ========================  ==========  =======

Hold. No seed has a hold violation. nextpnr-ecp5 prints only hold
violations and no margin, and paths between unrelated clocks are not
checked for hold.

The worst core_clk and tx_clk path of each seed is below, read from the
timing report of each seed.

====  =========  ========  ========  ======  ======================================================
Seed  Clock      Delay ns  Route ns  Levels  Path
====  =========  ========  ========  ======  ======================================================
1     core_clk   9.20      7.08      8       validator 0 start-of-day clear to its event queue's
                                             almost-full register
2     core_clk   9.62      7.61      9       channel 2 snapshot request stage to validator 2's
                                             start-of-day clear enable
3     core_clk   9.66      7.10      12      encoder 2 source register to its close decision
4     core_clk   10.13     7.60      15      pair 2 packer close to its retire carry chain
1     tx_clk     6.34      5.05      5       pair 1 MAC B tail byte path
2     tx_clk     6.80      6.11      0       reset copy 9 to a pair 3 reader reset input
3     tx_clk     6.54      2.09      1       management reply buffer EBR output to its MAC tail
                                             byte
4     tx_clk     6.79      6.11      0       reset copy 0 to a pair 0 reader reset input
====  =========  ========  ========  ======  ======================================================

The worst link word-clock path of seed 1 is link 1's back-channel CRC step
(5.69 ns, 6 levels, 4.21 ns of route), which the release does not change.
The read-count agreement adds one register stage after the read-count
synchronizer of each link and of the management receiver; no worst path of
any seed runs through it.

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1, and
every one was within its bound. The rows below are the worst of each kind.

=======================  =========================================  =========  ========  ========  ======
Clocks                   Data                                       Endpoints  Worst ns  Bound ns  Result
=======================  =========================================  =========  ========  ========  ======
link_clk[n] -> core_clk  record FIFO write count                    8 each     1.16      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                     8 each     1.58      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained  3 each     1.36      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                         1 each     1.36      6.67      pass
core_clk -> link_clk[n]  held bundle                                75 each    2.35      6.67      pass
core_clk -> tx_clk       descriptor write count                     16         1.35      8.00      pass
tx_clk -> core_clk       retire count                               16         1.23      8.00      pass
core_clk -> tx_clk       flush request                              4          1.64      8.00      pass
tx_clk -> core_clk       flush acknowledge                          4          1.20      11.10     pass
core_clk -> tx_clk       port enable                                8          3.41      8.00      pass
core_clk -> tx_clk       other port register fields                 1,600      2.92      8.00      pass
core_clk -> tx_clk       counter request                            4          1.17      8.00      pass
tx_clk -> core_clk       counter acknowledge                        4          1.17      11.10     pass
tx_clk -> core_clk       counter hold                               384        1.73      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                         3          0.92      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                         16         0.97      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                         3          1.14      8.00      pass
core_clk -> tx_clk       reply slot count                           3          1.14      8.00      pass
tx_clk -> core_clk       reply read count                           3          0.97      8.00      pass
tx_clk -> core_clk       reply sent count                           16         1.13      8.00      pass
any -> core_clk          clock-alive toggles                        4          1.42      11.10     pass
=======================  =========================================  =========  ========  ========  ======

The two read counts that now need two agreeing samples, the record FIFO
read count into each word domain and the receive read count into
mgmt_rx_clk, keep their endpoints and bounds; the agreement stage sits after
the synchronizer and is timed inside the destination clock. The word-domain
and FIFO resets (worst 7.62 ns), the power reset, the transmit reset (33
endpoints, worst 4.58 ns) and the receive reset have no bound, because their
assertion is asynchronous and their release is synchronized in the
destination domain.

4. Device Use and Growth
========================

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              53,401  83,640     63.8 %  44,400
Flip-flop         43,891  83,640     52.5 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The growth of the validator and encoder against release 1.0, judged on each
unit synthesized alone by ``scripts/unit_growth.py``, is below. Neither
unit changed in this release.

===========  =========  ==============  ===========  =====  =========
Unit         Resource   Alone, f709a6a  Alone, now   Bar    Result
===========  =========  ==============  ===========  =====  =========
validator    LUT4       6,059           6,533        6,664  pass
validator    EBR        32              32           32     pass
encoder      LUT4       949             975          1,043  pass
encoder      EBR        0               0            0      pass
packer       LUT4       823             852          -      reported
===========  =========  ==============  ===========  =====  =========

The routed counts per hierarchy are in hierarchy.tsv beside this record.
The three validators take 26,699 LUT4 and 96 EBRs, the management port
3,581 LUT4 and 8 EBRs.

5. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below.

===============  ======  ============  ================  =======  ===========
Run              Result  Simulated us  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ================  =======  ===========
long_random      pass    8948.7        687.3             10728    0.0
long_rate        pass    5070.4        674.6             2716     0.0
long_worst       pass    5275.9        678.7             6        0.0
long_pass_rate   pass    6625.2        506.5             6        0.0
long_link_burst  pass    2175.4        -                 0        0.0
long_full_books  pass    11652.2       652.3             8        0.0
===============  ======  ============  ================  =======  ===========

The rates of each channel are below, in millions a second.

=======  =======  =======  =====  =========  ============  ==========  ========
Channel  Offered  Carried  Sent   Published  Feed updates  Link burst  Best 128
=======  =======  =======  =====  =========  ============  ==========  ========
0        4.001    4.001    20000  20000      4.001         9.376       9.391
1        4.001    4.002    20000  20000      4.001         9.377       9.391
2        4.000    4.001    20000  20000      4.001         9.376       9.391
=======  =======  =======  =====  =========  ============  ==========  ========

The worst-datagram run (long_worst) offered 4.000 to 4.001 M/s and carried
4.001 to 4.002 M/s per channel, published every record and put 2,500
frames of 244 bytes on each A and each B port. long_full_books carried
4.001 M/s on each channel with every book full.

The worst latency over the long runs is 687.3 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 683.1 ns (bound 2,000 ns).
The read-count agreement is on the word side of the link and adds nothing
to a record's path to the core, so the planned total stays 767.9 ns at the
FPGA pins (Interface Budgets, section 2), under the 800 ns that the
line-side reading with a PHY latency of 200 ns (assumed) needs. A/B skew is
0.0 ns in every run.

6. Snapshot Cycle and W
=======================

long_full_books fills every book of the three channels and runs them at
4 M updates a second. Its snapshot capture probe measured the cycle at the
A3 pins over 3 complete walks with full books and after the books were
emptied, and the longest time from a capture to the first bit of its frame
at the pins. W adds the member's skew between two pairs, 10 us, which is
assumed (Functional Specification, section 10.6; Interface Budgets,
section 7).

=============================  ============  ============  ======
Figure                         Measured      Bound         Result
=============================  ============  ============  ======
cycle, full books              2,490.16 us   2,549.80 us   pass
cycle, empty books             521.46 us     583.70 us     pass
capture to pins                24,102.1 ns   30,793.9 ns   pass
W, with the assumed pair skew  34,102.1 ns   40,800.0 ns   pass
=============================  ============  ============  ======

The run's full-book Snapshot frames take at most 408 bytes on the wire
against the 415 of the bound, so the full-book cycle is 2.3 % under it
(tb/top/README.rst). The recovery bound for no lost snapshot is one cycle
plus W, 2,590.6 us, and the hold at 4 M updates a second over it is 10,363
entries a channel, with about 10,200 more for each further cycle.

7. Member Runs
==============

The member decoded every A and B capture of the long runs in the release,
and of the short set in CI, from the first datagram, after a join of every
pair at a datagram drawn from the testbench seed (1), and once for each
kind of datagram removed from both the A and the B capture. After each
instrument's recovery its book was compared with the stimulus engine's at
every later sequence, no instrument could stay unknown longer than (1 + L)
cycles plus W for the L snapshots lost on its path, and no book could be
reported good while it differed. Every run passed.

The long set of the release gave the figures below.

===============  ======  =======  =========  ========  ====  =====  =========  ==============
Run              Result  Decodes  Recovered  Worst us  Hold  Bound  Join hold  Unknown at end
===============  ======  =======  =========  ========  ====  =====  =========  ==============
long_random      pass    9        12287      1159.4    2314  20562  6311       0
long_rate        pass    7        7873       1253.3    3976  20562  12816      575
long_link_burst  pass    2        1536       804.4     0     10363  0          0
long_worst       pass    8        9984       1157.3    4608  20562  4632       0
long_full_books  pass    7        8993       3362.8    8728  20562  16618      223
===============  ======  =======  =========  ========  ====  =====  =========  ==============

The worst recovery took 3,362.8 us, in long_full_books with a snapshot
datagram removed, against the bound for one lost snapshot of two cycles plus W,
5,140.3 us (Interface Budgets, section 7).
The largest hold after a loss was 8,728 entries against a bound of 20,562.
Join hold counts from the channel pair's join while the bound counts from
the snapshot pair's, and is reported only. Unknown at end counts intervals
still open, within their bound, when the capture ended.

The losses injected are below, over the long set of the release and over
the short set of the CI run on a clean clone of commit dc519a3.

================  =====================  ======================
Kind              Long set: datagrams    Short set: datagrams
================  =====================  ======================
message_first     12                     43
message_middle    12                     43
message_last      12                     43
span_first        0                      1
span_middle       0                      1
span_last         0                      1
quarantined       3                      12
resync            6                      19
channel_restart   0                      9
late_restart      0                      4
snapshot_mark     0                      2
start_of_day      12                     59
snapshot          864                    45
snapshot_trigger  12                     14
================  =====================  ======================

The long runs hold no channel restart and no snapshot restart mark, so the
restart kinds are removed only in the short set, where
restart_after_traffic, channel_reset, core_reset and snapshot_before_reset
hold them. The short set's 29 runs passed, with a worst recovery of
1,176.1 us (restart_after_traffic, a start-of-day datagram removed) and a
largest hold of 1,008 entries against 20,562. Its decodes with a channel
restart datagram removed saw 3 of 3 lost restarts, and those with a late
restart 4 of 4. 3,514 current-book checks were waived after a restart whose
first datagrams fell inside the copy window, as the specification allows
(README known issues).

8. Seed Regression
==================

The release ran ``make regress`` as its stage flow-release-regress, with 10
processes, in 7.4 minutes. Every seed passed.

=========  ========  ======  ======  =============  =====
Testbench  Seeds     Passed  Failed  Distinct logs  CPU s
=========  ========  ======  ======  =============  =====
link       1 to 100  100     0       100            254
validator  1 to 20   20      0       20             37
feed       1 to 20   20      0       20             123
tx         1 to 20   20      0       20             21
mgmt       1 to 20   20      0       1              136
stages     1 to 20   20      0       1              1
top        1 to 10   10      0       10             2922
=========  ========  ======  ======  =============  =====

A distinct log is a per-seed log that differs from the others once timing
figures are removed. The management and stage testbenches draw nothing at
random, so their logs do not change with the seed (README known issue 38).
The failures found before the release, and their causes, are in section 12.

9. Coverage, Smoke Test and Four-State Run
==========================================

The short set of the top-level testbench on both images hit the RTL lines
below (bound 90 %).

=============  =========  =====  ========
Folder         Lines hit  Lines  Coverage
=============  =========  =====  ========
rtl            20         20     100.0 %
rtl/feed       421        458    91.9 %
rtl/link       421        434    97.0 %
rtl/mgmt       837        907    92.3 %
rtl/top        80         80     100.0 %
rtl/tx         515        522    98.7 %
rtl/validator  556        557    99.8 %
total          2,850      2,978  95.7 %
=============  =========  =====  ========

The gate netlist of the full image ran random_small and passed: 636.1 us
simulated, worst latency 639.0 ns, A/B skew 0.0 ns. Both images ran in
Icarus from power-on through reset release and passed: 30 of 30 monitors
(pass-through) and 33 of 33 (full) armed, no unknown value in 21,000 ns.

10. Pins, Clocks and Pack
=========================

``scripts/check_frozen.py`` compared 188 items with commit f709a6a: every
LPF statement, the device options and the instances core_pll, tx_pll and
the link word divider. It found no difference.

ecppack packed seed 1 into mdp_top.bit, 1,510,092 bytes. It has not been
loaded into a device.

11. Placement
=============

The picture shows seed 1. The validators fill most of the die along their
RAM rows, the encoders sit at the left edge, the feed pairs and the
management port at the right and the snapshot publisher at the lower left.

.. image:: placement.png

12. Failed Runs and Their Causes
================================

No stage of the release failed. The failures below were found in the work
that led to it, each reproduced on its seed, with the kind of fault and its
cause and fix. The seed runs are in the Seed Regression record
(runs/seed-regression/record.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Failure
     - Kind
     - Cause and fix
   * - Link seed 9, crossing_counts_every_cycle: read count 64, word side
       saw 65 (release 1.2 RTL)
     - design
     - The read count moved two steps while the word clock was stopped, and
       the late-bit model mixed the two Gray codes at the first edge after
       the restart. The word side could write over an unread record. It now
       takes a read count only when two successive samples agree. The new
       test read_count_mixed_after_stop fails the old RTL on each of seeds
       1 to 40, the planted row read_count_any removes the fix and fails,
       and the link model's READ_AHEAD variant fails. The management
       receive read count got the same rule and the test
       rx_read_count_after_stop.
   * - Link seed 15, marker_lost_timeout (release 1.1 testbench)
     - testbench
     - Reproduced on the release 1.1 testbench and RTL (commit 5a72cc6).
       The lane slip of lane_slip_one_bit made a skew of four bit times
       where three are allowed, so both lane arrangements fitted the
       training pattern and a second marker timeout followed. The slip now
       keeps the skew within three bit times, and training_ambiguous_skew
       restores an in-range skew. The release 1.2 testbench had the same
       fault and passed seed 15 only because its random stream differed
       (Link Receiver Testbench, tb/link/README.rst).
   * - Link seeds 82 and 24, rejoin_marker_in_flight: fewer than four runs
       had the old marker in flight
     - testbench
     - Too few trials reached the old marker on the link at the load. The
       test now runs 21 trials, 8 to 16 of which reach it on seeds 1 to 100.
   * - Feed seeds 68, 71 and 82, snapshot skip: 28 entries skipped (bound
       24)
     - testbench
     - The first channel-reset pulse was sent three times, because the
       request it waited for was dropped untaken. tb_feed.sv sends it once.
   * - Top-level seed 1, lane_slip: NameError in run_cases.py
     - harness
     - run_cases.py was being saved when the case started. Every
       regression run now reads one copy of the tree.

Two place-and-route trials of ``make pnr-full-signoff`` were started before
the release on a copy of the RTL that became commit 0cd0997. The first was
cut off when its build host was replaced; its seed 1 had routed with the
figures of seed 1 above, clock for clock, and seeds 2 to 4 had not
finished. The second was stopped by hand to start the release, before any
seed routed. Neither is a result.

13. Before and After
====================

The release is compared below with release 1.2 (commit c73d712).

============================  ==========================  ==========================
Item                          Release 1.2                 Release 1.3
============================  ==========================  ==========================
core_clk, seeds 1 to 4        104.46, 106.32, 105.70,     108.67, 103.95, 103.56,
                              106.72                      98.75
core_clk slack                +1.538 to +1.741 ns         +0.984 to +1.909 ns
tx_clk, seeds 1 to 4          139.51, 138.87, 149.86,     157.70, 147.12, 152.95,
                              147.67                      147.34
Link word clocks              169.35 to 212.00            175.75 to 214.78
mgmt_rx_clk                   185.70 to 194.44            186.60 to 207.25
Read count into the word      one synchronized sample     two successive samples
side and mgmt_rx_clk                                      that agree
LUT4, flip-flops, EBR         53,335, 43,837, 122         53,401, 43,891, 122
Worst latency, long runs      687.8 ns                    687.3 ns
Line coverage                 95.7 % (2,836 of 2,964)     95.7 % (2,850 of 2,978)
Short set                     37 runs                     40 runs, 29 member runs
Long set                      5 runs                      6 runs, 5 member runs
Seed regression               none                        link 100, units 20, top 10
Bitstream                     1,509,061 bytes             1,510,092 bytes
============================  ==========================  ==========================

core_clk lost 8 MHz on seed 4, whose worst path is a packer's close into
its retire carry chain (15 levels), a path that release 1.2 also listed on
its seed 3. The netlist changed by 66 LUT4 and 54 flip-flops, so the
placement of every seed changed (README known issue 18).

14. Not Checked
===============

The items below were not run or not measured in this release.

- The hold margin, which nextpnr does not print, and hold between
  unrelated clocks.
- The reset crossings and the 13 transmit reset copies, which have no
  routed bound.
- The bitstream was not loaded into a device, and no capture from a real
  network card was decoded.
- The member's skew between two pairs, W's second term, which is assumed.
- A channel restart or snapshot restart mark in the long runs.
- Placement regions for the links and MACs, which were not tried again.
- The feed pair and the snapshot publisher alone out of context.
