.. ===========================================================================
.. record.rst : release 1.4, restart detection and snapshot discard
.. ===========================================================================

=======================
Release 1.4 Run Record
=======================

1. Run
======

``make release`` was run as one command on a clean clone of commit
0b5478b with an empty build folder, under ``env -i`` with only PATH, an
empty HOME and TMPDIR=/tmp. Against release 1.3 (commit dc519a3) the
commit counts every pair's packet sequence from the power reset alone,
sends the first datagram after a power reset under the numbers 0 to 16,
discards the snapshot pair's queued datagrams and the walk's captured entry
on every transmit reset, takes the back channel's CRC one bit a cycle, and
brings the member-side decoder, the reference model, the top-level
testbench, the member runs and the management and stage testbenches to the
new rules. Pins, banks, clocks, PLL settings, templates, datagram layout
and floorplan are those of release 1.0.

The release ran the same stages as release 1.3, now with long_restarts in
the long set and with the seven new short runs in the seed regression. Each
stage's stamp held the versions of the tools it ran: Yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1 with the static placer, ecppack, Verilator
5.046, Icarus Verilog 13 and Python 3.11.7. The run took 3,389 s (57
minutes) on the 15-core build machine.

The release **passed**. Every seed met every clock, with no allow-fail or
allow-unconstrained option, every clock met its 5 % target on every seed,
and every other figure met its bound. The summary's verdict was

    Every check of the release passed.

This was the only release run of commit 0b5478b. No stage failed. Three
place-and-route trials before it are in section 12.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing. Each cell gives Fmax in
MHz and slack in ns. The target is every clock at least 5 % above its
frequency on every seed: core_clk 94.5 MHz, tx_clk and mgmt_rx_clk
131.25 MHz and the link word clocks 157.5 MHz.

==============  ==========  ==========  ===============  ===============  ===============  ===============
Clock           Constraint  5 % target  Seed 1 MHz / ns  Seed 2 MHz / ns  Seed 3 MHz / ns  Seed 4 MHz / ns
==============  ==========  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       94.50       100.99 / +1.209  104.67 / +1.557  107.79 / +1.834  102.65 / +1.369
link0_word_clk  150.01      157.50      190.73 / +1.423  162.36 / +0.507  168.24 / +0.722  189.83 / +1.398
link1_word_clk  150.01      157.50      189.36 / +1.385  204.21 / +1.769  199.52 / +1.654  205.59 / +1.802
link2_word_clk  150.01      157.50      222.12 / +2.164  206.06 / +1.813  211.91 / +1.947  213.31 / +1.978
mgmt_rx_clk     125.00      131.25      172.47 / +2.202  181.13 / +2.479  186.43 / +2.636  170.24 / +2.126
tx_clk          125.00      131.25      160.46 / +1.768  150.11 / +1.338  140.19 / +0.867  133.71 / +0.521
==============  ==========  ==========  ===============  ===============  ===============  ===============

The closest clock to its target is tx_clk on seed 4, 1.9 % above
131.25 MHz, then link0_word_clk on seed 2, 3.1 % above 157.5 MHz, and
core_clk on seed 1, 6.9 % above 94.5 MHz. The result of each seed is below.

====  ======  ========================  ==========  =======
Seed  Result  Worst slack               Hold viol.  Seconds
====  ======  ========================  ==========  =======
1     pass    core_clk +1.209 ns        0           2314
2     pass    link0_word_clk +0.507 ns  0           3024
3     pass    link0_word_clk +0.722 ns  0           2909
4     pass    tx_clk +0.521 ns          0           2506
====  ======  ========================  ==========  =======

Hold. No seed has a hold violation. nextpnr-ecp5 prints only hold
violations and no margin, and paths between unrelated clocks are not
checked for hold.

The worst core_clk, tx_clk and link 0 word-clock path of each seed is
below, read from the timing report of each seed.

====  ==============  ========  ========  ======  ======================================================
Seed  Clock           Delay ns  Route ns  Levels  Path
====  ==============  ========  ========  ======  ======================================================
1     core_clk        9.90      7.38      15      pair 2 packer close to its retire carry chain
2     core_clk        9.55      7.43      8       management register bank select into its carry chain
3     core_clk        9.28      6.61      11      validator 1 host sequence to its refuse register
4     core_clk        9.74      7.88      7       management engine bus address to a reject log RAM
1     tx_clk          6.23      1.79      1       management reply buffer EBR output to its MAC tail
2     tx_clk          6.66      5.37      5       pair 2 MAC B tail byte path
3     tx_clk          7.13      6.45      0       reset copy 0 to a pair 0 reader reset input
4     tx_clk          7.48      6.18      5       pair 2 MAC A tail byte path
1     link0_word_clk  5.24      4.56      0       back channel acknowledge reset to a deskew reset input
2     link0_word_clk  6.16      5.58      1       back channel header step to its header shift enable
3     link0_word_clk  5.94      5.37      1       back channel header step to its header shift enable
4     link0_word_clk  5.27      4.69      1       back channel load to its header shift enable
====  ==============  ========  ========  ======  ======================================================

The link 0 paths are routes of one level from a back-channel control
register to the 128 enables of its header shift register. The header shift
and its controls are those of release 1.3. The new transmit and snapshot
logic is on none of the worst paths. tx_clk on seed 4 is set by a MAC's
byte path, as in release 1.3.

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1, the
new snapshot pair discard request among them, and every one was within its
bound. The rows below are the worst of each kind.

=======================  =========================================  =========  ========  ========  ======
Clocks                   Data                                       Endpoints  Worst ns  Bound ns  Result
=======================  =========================================  =========  ========  ========  ======
link_clk[n] -> core_clk  record FIFO write count                    8 each     1.43      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                     8 each     1.35      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained  3 each     2.36      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                         1 each     1.41      6.67      pass
core_clk -> link_clk[n]  held bundle                                75 each    1.78      6.67      pass
core_clk -> tx_clk       descriptor write count                     16         1.30      8.00      pass
tx_clk -> core_clk       retire count                               16         1.17      8.00      pass
core_clk -> tx_clk       flush request                              4          1.67      8.00      pass
tx_clk -> core_clk       flush acknowledge                          4          1.12      11.10     pass
tx_clk -> core_clk       snapshot pair discard request              1          0.94      11.10     pass
core_clk -> tx_clk       port enable                                8          2.74      8.00      pass
core_clk -> tx_clk       other port register fields                 1,600      2.08      8.00      pass
core_clk -> tx_clk       counter request                            4          1.20      8.00      pass
tx_clk -> core_clk       counter acknowledge                        4          1.28      11.10     pass
tx_clk -> core_clk       counter hold                               384        1.48      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                         3          0.92      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                         16         1.12      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                         3          0.91      8.00      pass
core_clk -> tx_clk       reply slot count                           3          1.11      8.00      pass
tx_clk -> core_clk       reply read count                           3          0.94      8.00      pass
tx_clk -> core_clk       reply sent count                           16         1.12      8.00      pass
any -> core_clk          clock-alive toggles                        4          0.99      11.10     pass
=======================  =========================================  =========  ========  ========  ======

The word-domain and FIFO resets (worst 7.61 ns), the power reset, the
transmit reset (33 endpoints, worst 5.11 ns) and the receive reset have no
bound, because their assertion is asynchronous and their release is
synchronized in the destination domain. The discard flag of pair 3 is set
asynchronously by that reader's transmit reset copy, which is one of the 33.

4. Device Use and Growth
========================

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              53,344  83,640     63.8 %  44,400
Flip-flop         43,978  83,640     52.6 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The growth of the validator and encoder against release 1.0, judged on each
unit synthesized alone by ``scripts/unit_growth.py``, is below. Neither
unit changed in this release. The packer gained the power reset of its
packet sequence and its flip-flop count moves with it (reported only).

===========  =========  ==============  ===========  =====  =========
Unit         Resource   Alone, f709a6a  Alone, now   Bar    Result
===========  =========  ==============  ===========  =====  =========
validator    LUT4       6,059           6,533        6,664  pass
validator    EBR        32              32           32     pass
encoder      LUT4       949             975          1,043  pass
encoder      EBR        0               0            0      pass
packer       LUT4       823             825          -      reported
===========  =========  ==============  ===========  =====  =========

The routed counts per hierarchy are in hierarchy.tsv beside this record.
The three validators take 26,686 LUT4 and 96 EBRs, the management port
4,358 LUT4 and 8 EBRs.

5. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below.
long_restarts is the new run; the runner's long table does not list it, so
its figures are read from the run's own line of summary.json.

===============  ======  ============  ================  =======  ===========
Run              Result  Simulated us  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ================  =======  ===========
long_random      pass    8948.1        685.6             10754    0.0
long_rate        pass    5070.4        674.8             2734     0.0
long_worst       pass    5275.9        686.7             6        0.0
long_pass_rate   pass    6625.2        506.5             6        0.0
long_link_burst  pass    2175.4        -                 0        0.0
long_full_books  pass    11652.2       652.3             8        0.0
long_restarts    pass    11696.7       673.7             2364     0.0
===============  ======  ============  ================  =======  ===========

The rates of each channel are below, in millions a second.

=======  =======  =======  =====  =========  ============  ==========  ========
Channel  Offered  Carried  Sent   Published  Feed updates  Link burst  Best 128
=======  =======  =======  =====  =========  ============  ==========  ========
0        4.001    4.001    20000  20000      4.001         9.376       9.391
1        4.001    4.002    20000  20000      4.001         9.377       9.391
2        4.000    4.001    20000  20000      4.001         9.375       9.391
=======  =======  =======  =====  =========  ============  ==========  ========

The worst-datagram run (long_worst) offered 4.000 to 4.001 M/s and carried
4.001 to 4.002 M/s per channel, published every record and put 2,500
frames of 244 bytes on each A and each B port. long_restarts offered
4.0005 to 4.0010 M/s per channel over its stretches between host operations
(the lowest single stretch 3.9999 M/s, reported only), published 24,000 of
24,000 records on each channel through five channel resets, one host core
reset and its resyncs, and its transmit resets discarded 2 snapshot
datagrams.

The worst latency over the long runs is 686.7 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 681.4 ns (bound 2,000 ns).
No stage was added to a record's path to the pins, so the planned total
stays 767.9 ns at the FPGA pins (Interface Budgets, section 2), under the
800 ns that the line-side reading with a PHY latency of 200 ns (assumed)
needs. A/B skew is 0.0 ns in every run.

6. Snapshot Cycle and W
=======================

long_full_books measured the cycle at the A3 pins over 3 complete walks
with full books and after the books were emptied, and the longest time from
a capture to the first bit of its frame at the pins. W adds the member's
skew between two pairs, 10 us, which is assumed.

=============================  ============  ============  ======
Figure                         Measured      Bound         Result
=============================  ============  ============  ======
cycle, full books              2,490.22 us   2,549.80 us   pass
cycle, empty books             516.10 us     583.70 us     pass
capture to pins                24,095.0 ns   30,793.9 ns   pass
W, with the assumed pair skew  34,095.0 ns   40,800.0 ns   pass
=============================  ============  ============  ======

Through a transmit reset the bound now holds by the discard. The short run
tx_reset_snapshots_queued holds the transmit PLL out of lock for 50.0 us
with snapshots queued; 8 snapshot datagrams were discarded and the longest
capture-to-pins time of a snapshot sent was 11,855.5 ns (seed 1 of the
regression). On the release 1.3 RTL the same case sent a snapshot
55,892.3 ns after its capture (Release 1.4 Reproductions, section 1).

7. Member Runs
==============

The member decoded every A and B capture of the long runs in the release,
and of the short set on seeds 1 to 10 in the release's regression, from the
first datagram, after a join of every pair at a datagram drawn from the
testbench seed, at the late_join record where the case names one, and once
for each kind of datagram removed from both the A and the B capture. Every
book held good was checked against what its pair had published, with no
waiver, and no instrument could stay unknown longer than (1 + L) cycles
plus W. Every run passed.

The long set of the release gave the figures below.

===============  ======  =======  =========  ========  ========  ====  =====  =========  ======
Run              Result  Decodes  Recovered  Worst us  Bound us  Hold  Bound  Join hold  Waived
===============  ======  =======  =========  ========  ========  ====  =====  =========  ======
long_random      pass    9        12271      1119.4    5140.4    1300  20562  1608       0
long_rate        pass    7        7882       1254.3    5140.4    3976  20562  12968      0
long_link_burst  pass    2        1536       819.7     2590.6    0     10363  0          0
long_worst       pass    8        9984       1161.4    5140.4    4632  20562  4776       0
long_restarts    pass    11       15855      1226.5    5140.4    3081  20562  1374       0
long_full_books  pass    7        8987       3357.0    5140.4    8808  20562  15449      0
===============  ======  =======  =========  ========  ========  ====  =====  =========  ======

The worst recovery took 3,357.0 us, in long_full_books with a snapshot
datagram removed, against 5,140.4 us. The largest hold after a loss was
8,808 entries against 20,562. The losses injected are below, over the long
set of the release and the short set of seed 1 of its regression. The
power_restart figure counts the restart datagrams removed after the power
reset of power_reset_restart, copies 0 and 0 to 8 on each of the four pairs.

================  ===================  ====================
Kind              Long set, datagrams  Short set, datagrams
================  ===================  ====================
message_first     15                   55
message_middle    15                   55
message_last      15                   55
span_first        0                    1
span_middle       0                    1
span_last         0                    1
quarantined       3                    12
resync            9                    29
channel_restart   3                    14
near_restart      0                    12
late_restart      8                    6
snapshot_mark     1                    3
power_restart     0                    40
start_of_day      15                   75
snapshot          912                  104
snapshot_trigger  15                   26
================  ===================  ====================

The long set now removes every restart kind: channel restart datagrams in
long_restarts (3, each followed by a gap), late restarts (8) and the
snapshot pair's restart mark (1). The short set's 36 runs passed on every
seed 1 to 10, with a worst recovery of 1,181.5 us against 7,690.2 us and a
largest hold of 1,008 entries against 20,562. No check was waived in either
set; release 1.3 waived 3,514 checks after restarts inside the copy window.
The power reset's copies 0 to 15 removed together are the residual case of
the Functional Specification, section 10.2, which the member runs leave out
of their removals (README known issue 39).

8. Seed Regression
==================

The release ran ``make regress`` with 10 processes, in 11.5 minutes. Every
seed passed, and every testbench's logs now differ from seed to seed.

=========  ========  ======  ======  =============  =====
Testbench  Seeds     Passed  Failed  Distinct logs  CPU s
=========  ========  ======  ======  =============  =====
link       1 to 100  100     0       100            250
validator  1 to 20   20      0       20             33
feed       1 to 20   20      0       20             101
tx         1 to 20   20      0       20             25
mgmt       1 to 20   20      0       20             199
stages     1 to 20   20      0       20             2
top        1 to 10   10      0       10             5247
=========  ========  ======  ======  =============  =====

9. Coverage, Smoke Test and Four-State Run
==========================================

The short set on both images hit 2,885 of 3,012 RTL lines, 95.8 % (bound
90 %), rtl/tx 98.7 % and rtl/feed 92.3 % among them. The gate netlist of
the full image ran random_small and passed: 636.1 us simulated, worst
latency 639.0 ns, A/B skew 0.0 ns. Both images ran in Icarus from power-on
through reset release and passed: 30 of 30 monitors (pass-through) and 33
of 33 (full) armed, no unknown value in 21,000 ns.

10. Pins, Clocks and Pack
=========================

``scripts/check_frozen.py`` compared 188 items with commit f709a6a and
found no difference. ecppack packed seed 1 into mdp_top.bit, 1,506,999
bytes. It has not been loaded into a device.

11. Placement
=============

The picture shows seed 1.

.. image:: placement.png

12. Failed Runs and Their Causes
================================

No stage of the release failed. Three place-and-route trials of ``make
pnr-full-signoff`` ran on copies of the work tree before it.

The first trial had the new transmit RTL and the release 1.3 link. Every
seed met core_clk and tx_clk, but link 0's word clock reached only
156.99 MHz on seed 1 (+0.296 ns), below its 157.5 MHz target, through the
back channel's CRC-32C byte step (6.37 ns, 6 levels, 4.89 ns of route). The
fix took the CRC one bit a cycle (commit d3bf358).

The second trial failed link 0 on seeds 1 and 2 (108.78 and 99.22 MHz) and
link 1 on seed 4 (129.79 MHz). Every worst path ran from the CRC's step
counter to the enable of the 128 CRC and payload-bit flip-flops, with up to
8.26 ns of route. The fix runs those flip-flops with no enable and copies
the CRC to its shift register in the cycle after its 96th step (commit
2290614). The trial was stopped before seeds 2 and 3 finished.

The third trial, on the netlist that the release synthesized again bit for
bit, met every target on all four seeds with the figures of section 2.

Two faults were found while building. The four-state run did not compile
either image, because Icarus rejects a port expression with a conditional
on the genvar in mdp_top; the walk hold got a wire of its own (commit
597cff1). With the RTL assertions fatal, every full-image top-level run
stopped at 7.35 us on the walk's entry count, which was two bits wide and
limited to 2 while the skid repeated the restart mark, and every
pass-through run at 14.4 us on the skid's first-entry assertion, which
applies only where copies are owed; both were corrected before any commit
of the RTL.

13. Before and After
====================

The release is compared below with release 1.3 (commit dc519a3).

============================  ==========================  ==========================
Item                          Release 1.3                 Release 1.4
============================  ==========================  ==========================
core_clk, seeds 1 to 4        108.67, 103.95, 103.56,     100.99, 104.67, 107.79,
                              98.75                       102.65
tx_clk, seeds 1 to 4          157.70, 147.12, 152.95,     160.46, 150.11, 140.19,
                              147.34                      133.71
Link word clocks              175.75 to 214.78            162.36 to 222.12
mgmt_rx_clk                   186.60 to 207.25            170.24 to 186.43
Packet sequence               restarts at 0 on a channel  from 0 only after a power
                              or core reset               reset, 0 to 16 after it
Snapshot pair, transmit       queued snapshots resent     discarded, no resend
reset
LUT4, flip-flops, EBR         53,401, 43,891, 122         53,344, 43,978, 122
Worst latency, long runs      687.3 ns                    686.7 ns
Line coverage                 95.7 % (2,850 of 2,978)     95.8 % (2,885 of 3,012)
Short set                     40 runs, 29 member runs     47 runs, 36 member runs
Long set                      6 runs, 5 member runs       7 runs, 6 member runs
Waived member checks          3,514 (short set)           0
Bitstream                     1,510,092 bytes             1,506,999 bytes
============================  ==========================  ==========================

The closest margin moved from core_clk (seed 4, 4.5 %) to tx_clk (seed 4,
1.9 %), on a MAC's byte path that the release does not change. The netlist
changed, so the placement of every seed changed (README known issue 18).

14. Not Checked
===============

The items below were not run or not measured in this release.

- The hold margin, which nextpnr does not print, and hold between
  unrelated clocks.
- The reset crossings, the 13 transmit reset copies and the pair 3 discard
  flag's asynchronous set, which have no routed bound.
- The bitstream was not loaded into a device, and no capture from a real
  network card was decoded.
- The member's skew between two pairs, W's second term, which is assumed.
- A stopped tx_clk at the top level, where the PLL's lock is forced low
  with the clock running, and one port finishing a frame that the other
  loses, for which tx_reset_in_flush edits port B's capture.
- The Murphi models, which this release does not change, were not run
  again.
