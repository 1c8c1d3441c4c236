.. ===========================================================================
.. record.rst : release 1.0, one make release from a clean checkout
.. ===========================================================================

=======================
Release 1.0 Run Record
=======================

1. Run
======

``make release`` was run once, as one command, on a clean clone of commit
f709a6a3586ba8b8de87d64cfa850c78b933e5b8 with an empty build folder. It
ran the stages of the Run Records, section 5, side by side with eight job
slots: synthesis, the four seeds of the full image with the block RAM rows
of flow/floorplan.py, the long runs, line coverage, the netlist smoke test
and the Icarus four-state run, then the seed summary, the crossing check,
the pack of seed 1, the count per hierarchy and the summary. The tools were
Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with the static placer,
ecppack, Verilator 5.046 and Icarus Verilog 13. The run took 44 minutes.

The release **passed**. Every seed met every clock, with no allow-fail or
allow-unconstrained option, and every other figure met its bound. The
summary's verdict was

    Every check of the release passed.

Six earlier runs of ``make release`` on the way to this commit failed, and
section 10 gives each with its cause and the change that followed.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing. Each cell gives Fmax in
MHz and slack in ns.

==============  ==========  ===============  ===============  ===============  ===============
Clock           Target MHz  Seed 1 MHz / ns  Seed 2 MHz / ns  Seed 3 MHz / ns  Seed 4 MHz / ns
==============  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       97.84 / +0.890   93.64 / +0.432   95.48 / +0.638   98.61 / +0.970
link0_word_clk  150.01      197.16 / +1.594  182.82 / +1.196  182.18 / +1.177  182.48 / +1.186
link1_word_clk  150.01      171.32 / +0.829  201.65 / +1.707  183.02 / +1.202  196.23 / +1.570
link2_word_clk  150.01      216.87 / +2.055  189.86 / +1.399  192.34 / +1.467  215.42 / +2.024
mgmt_rx_clk     125.00      183.86 / +2.561  179.02 / +2.414  190.04 / +2.738  201.29 / +3.032
tx_clk          125.00      133.14 / +0.489  133.21 / +0.493  134.34 / +0.556  145.60 / +1.132
==============  ==========  ===============  ===============  ===============  ===============

The result of each seed is below.

====  ======  ==========  =======  =====
Seed  Result  Hold viol.  Seconds  Cause
====  ======  ==========  =======  =====
1     pass    0           1507     -
2     pass    0           2207     -
3     pass    0           1894     -
4     pass    0           1496     -
====  ======  ==========  =======  =====

Hold. No seed has a hold violation. nextpnr-ecp5 checks hold on every path
between registers of one clock or of related clocks and prints only the
violations, so no hold margin is reported, and paths between unrelated
clocks are not checked for hold.

The worst path of each clock on seed 1 is below, from the routed timing
report.

==============  ========  ========  ======  ==================================================
Clock           Delay ns  Route ns  Levels  Path
==============  ========  ========  ======  ==================================================
core_clk        10.22     8.05      21      pair 2 packer: datagram sum to the descriptor
                                            RAM write data, through its carry chains
tx_clk          7.51      6.83      0       transmit reset register to a pair 3 reader
                                            stream register's reset input
link0_word_clk  5.07      3.78      5       deskew: word search found flag
link1_word_clk  5.84      4.36      6       deskew half word to a framer register
link2_word_clk  4.61      3.68      3       back channel: CRC to payload shift enable
mgmt_rx_clk     5.44      3.96      6       receive state to the write data enable
==============  ========  ========  ======  ==================================================

core_clk is the closest clock, with 0.432 to 0.970 ns of slack, and its
worst paths are long routes between units. tx_clk keeps 0.489 to 1.132 ns
and the link word clocks 0.829 to 2.055 ns.

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1 and
every one was within its bound. The rows below are the worst of each kind
over the three links.

=======================  =========================================  =========  ========  ========  ======
Clocks                   Data                                       Endpoints  Worst ns  Bound ns  Result
=======================  =========================================  =========  ========  ========  ======
link_clk[n] -> core_clk  record FIFO write count                    8 each     1.18      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                     8 each     1.52      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained  3 each     1.60      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                         1 each     1.34      6.67      pass
core_clk -> link_clk[n]  held bundle                                82 each    1.88      6.67      pass
core_clk -> tx_clk       descriptor write count                     16         1.60      8.00      pass
tx_clk -> core_clk       retire count                               16         1.12      8.00      pass
core_clk -> tx_clk       flush request                              4          1.36      8.00      pass
tx_clk -> core_clk       flush acknowledge                          4          1.11      11.10     pass
core_clk -> tx_clk       port enable                                8          2.71      8.00      pass
core_clk -> tx_clk       other port register fields                 1,600      2.39      8.00      pass
core_clk -> tx_clk       counter request                            4          1.19      8.00      pass
tx_clk -> core_clk       counter acknowledge                        4          0.97      11.10     pass
tx_clk -> core_clk       counter hold                               384        1.51      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                         3          0.92      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                         16         1.13      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                         3          0.96      8.00      pass
core_clk -> tx_clk       reply slot count                           3          1.21      8.00      pass
tx_clk -> core_clk       reply read count                           3          0.94      8.00      pass
tx_clk -> core_clk       reply sent count                           16         1.13      8.00      pass
any -> core_clk          clock-alive toggles                        4          1.17      11.10     pass
=======================  =========================================  =========  ========  ========  ======

The record FIFO words, descriptor RAM, feed buffer, receive buffer, reply
buffer and lengths and the PLL lock have no register path and are bounded
by design (Clock and Reset Plan). The word-domain and FIFO resets (worst
8.64 ns), the power reset, the transmit reset and the receive reset have no
bound: their assertion is asynchronous and their release is synchronized in
the destination domain.

4. Device Use
=============

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              51,135  83,640     61.1 %  44,400
Flip-flop         41,531  83,640     49.7 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The units are compared below with their estimates.

============================================  =====  =========  ===========  =======  ========  ==========
Unit                                          Count  LUT4 est.  LUT4 placed  Of est.  EBR est.  EBR placed
============================================  =====  =========  ===========  =======  ========  ==========
Link receiver, deskew, CRC, sequence, credit  3      4,500      4,186        93 %     9         6
Shadow-book validator                         3      16,500     25,090       152 %    90        96
FAST encoder and packer                       3      7,500      6,350        85 %     9         9
Snapshot publisher                            1      2,500      2,629        105 %    4         3
Feed transmit MAC with UDP/IP framing         8      9,600      6,806        71 %     16        0
Management port, register bus, counters, log  1      3,000      3,711        124 %    6         8
Clock, reset and link monitors                1      800        287          36 %     0         0
Complete image                                -      44,400     51,135       115 %    134       122
============================================  =====  =========  ===========  =======  ========  ==========

5. Baseline per Hierarchy
=========================

The placed cells of seed 1 were counted per hierarchy by
scripts/hierarchy_report.py. The figures below, written by it to
hierarchy.tsv beside this record, are the baseline of the next change: a
validator or an encoder may then use at most the last column. The counting
rule and its limits are in the README's known issues.

===============  ============================================  ======  ======  ===  ==========
Hierarchy        Unit                                          LUT4    FF      EBR  LUT4 +10 %
===============  ============================================  ======  ======  ===  ==========
link0            Link receiver, deskew, CRC, sequence, credit  1,396   1,474   2    -
validator0       Shadow-book validator                         7,810   7,075   32   8,591
encoder0         FAST encoder and packer                       1,012   404     0    1,113
packer0          FAST encoder and packer                       1,098   472     3    1,207
link1            Link receiver, deskew, CRC, sequence, credit  1,395   1,474   2    -
validator1       Shadow-book validator                         7,756   7,051   32   8,531
encoder1         FAST encoder and packer                       1,006   380     0    1,106
packer1          FAST encoder and packer                       1,111   492     3    1,222
link2            Link receiver, deskew, CRC, sequence, credit  1,395   1,474   2    -
validator2       Shadow-book validator                         9,524   8,202   32   10,476
encoder2         FAST encoder and packer                       996     380     0    1,095
packer2          FAST encoder and packer                       1,127   492     3    1,239
snapshot         Snapshot publisher                            932     336     0    -
snapshot_packer  Snapshot publisher                            1,697   678     3    -
feed_pair0       Feed transmit MAC with UDP/IP framing         1,704   1,563   0    -
feed_pair1       Feed transmit MAC with UDP/IP framing         1,705   1,563   0    -
feed_pair2       Feed transmit MAC with UDP/IP framing         1,694   1,563   0    -
feed_pair3       Feed transmit MAC with UDP/IP framing         1,703   1,564   0    -
management       Management port, register bus, counters, log  3,711   4,663   8    -
monitors         Clock, reset and link monitors                287     162     0    -
other            -                                             2,076   69      0    -
total            -                                             51,135  41,531  122  -
===============  ============================================  ======  ======  ===  ==========

Validator 2 counts about 1,700 LUT4 more than the other two. The counting
assigns a cell by its name, and some cells of the links and the register
bank carry a validator's name, so the three are not directly comparable;
in the run of commit 41210cc the larger count fell on validator 0. The
baseline is taken with the same rule as the growth check that will read it.

6. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below.

===============  ======  ============  ======  ================  =======  ===========
Run              Result  Simulated us  Wall s  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ======  ================  =======  ===========
long_random      pass    9090.2        112     649.4             10116    0.0
long_rate        pass    5070.0        70      639.8             5042     0.0
long_pass_rate   pass    6624.7        74      482.5             6        0.0
long_link_burst  pass    2175.0        36      -                 0        0.0
===============  ======  ============  ======  ================  =======  ===========

The rates of each channel are below, in millions a second. The rate run
offers one record every 250 ns per channel in eight-record messages; the
burst run sends 64-record messages with no gap, so the link credit sets its
rate. Both run every link clock at or above nominal. The offered and link
burst rates must reach their bounds (4 M and 9.375 M, no window) and every
record sent must be published; the carried and feed update rates are
reported only.

=======  =======  =======  =====  =========  ============  ==========  ========
Channel  Offered  Carried  Sent   Published  Feed updates  Link burst  Best 128
=======  =======  =======  =====  =========  ============  ==========  ========
0        4.001    4.001    20000  20000      4.001         9.376       9.399
1        4.001    4.002    20000  20000      4.001         9.377       9.399
2        4.000    4.001    20000  20000      4.001         9.376       9.399
=======  =======  =======  =====  =========  ============  ==========  ========

The worst latency over the long runs is 649.4 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 651.2 ns (bound 2,000 ns).
This is 24 ns above the run of commit 41210cc (625.4 ns). The register
stages added since add 32 ns to every datagram (Interface Budgets). The
two runs do not sample the same datagrams (10,116 and 10,300 samples), so
their worst figures differ by less.

7. Coverage, Smoke Test and Four-State Run
==========================================

The short set of the top-level testbench on both images hit the RTL lines
below (bound 90 %).

=============  =========  =====  ========
Folder         Lines hit  Lines  Coverage
=============  =========  =====  ========
rtl            3          3      100.0 %
rtl/feed       368        409    90.0 %
rtl/link       406        420    96.7 %
rtl/mgmt       831        901    92.2 %
rtl/top        60         60     100.0 %
rtl/tx         449        456    98.5 %
rtl/validator  523        523    100.0 %
total          2,640      2,772  95.2 %
=============  =========  =====  ========

The gate netlist of the full image ran random_small and passed: 635.9 us
simulated, worst latency 610.4 ns, A/B skew 0.0 ns. The netlist build
leaves out the crossing Gray-step assertions (GATE_NETLIST), and the record
FIFO assertions and the entries-in-reset check were not run because their
nets are not kept in the netlist.

Both images ran in Icarus from power-on through reset release and passed:
30 of 30 monitors (pass-through) and 33 of 33 (full) armed, no unknown value
in 21,000 ns.

8. Pack
=======

ecppack packed seed 1 into mdp_top.bit, 1,460,929 bytes. It has not been
loaded into a device.

9. Placement
============

The picture shows seed 1. The validators fill the middle of the die along
their RAM rows 22, 46 and 82. The A ports of every pair leave from the top
left of the die and the B ports from the bottom right, and the MAC tail
stages run between the pair logic and those corners.

.. image:: placement.png

10. Earlier Release Runs
========================

``make release`` was run seven times on clean clones, each time as one
command with an empty build folder. The first six failed. Each row below
gives the commit, the seeds that met every clock and the misses.

===  =======  ============  ==============================================================
Run  Commit   Seeds passed  Misses
===  =======  ============  ==============================================================
1    41210cc  4             tx_clk 124.01, 120.88 and 115.42 MHz on seeds 1 to 3,
                            link0_word_clk 137.29 MHz on seed 2
2    c4ae2a9  3             tx_clk 97.87 MHz on seed 1, link0_word_clk 139.43 and
                            133.14 MHz on seeds 2 and 4
3    6e927de  1             tx_clk 122.29 MHz on seed 2, link0_word_clk 141.56 and
                            145.94 MHz on seeds 3 and 4
4    924547d  3, 4          link1_word_clk 148.06 MHz on seed 1 (committed), tx_clk
                            114.55 MHz on seed 2
5    5e31ff0  1, 2, 4       core_clk 87.56 MHz on seed 3; the Icarus four-state run did
                            not compile
6    39996a3  3, 4          tx_clk 110.10 and 113.87 MHz on seeds 1 (committed) and 2
===  =======  ============  ==============================================================

Every other figure of these runs met its bound: no hold violation, every
crossing within its bound, the rates (4.000 to 4.001 M records/s offered
per channel, link burst 9.376 to 9.377 M), worst latency 625.4 ns (run 1)
and 649.4 ns (runs 2 to 6), A/B skew 0.0 ns, coverage 95.1 to 95.2 % and
the netlist smoke test.

Run 1. The A ports of every pair leave from the top left of the die and the
B ports from the bottom right. The placer put each pair's reader, header
logic and byte select near the feed buffer and one of its two MACs, so the
other MAC's single tail stage reached its FCS register across the die on one net of 5.32 ns (seed 1,
8.06 ns in all), and the reader's step decision reached the buffer address
enable on one net of 4.36 ns (seed 2). The link framer's frame decision had
seven levels into the mode register. Commit 2286885 added two tail stages,
registered the buffer address beside the buffer and registered the frame
decision terms a cycle ahead.

Run 2. Commit c4ae2a9 carries the RTL of commit 2286885. Seed 1 began
routing with over 180,000 overused wires and took 4,348 s. Its tx_clk path
ran from the reader's idle state through the ready terms to the read word
and lane enables, 10.22 ns with nets of 5.00 and 2.20 ns. The
link0 misses ran from a framer register through a LUT 23 rows away, the
commit, the write count increment and the full compare, 7.17 and 7.51 ns.
Commit 6e927de registered the evaluation from half-word 14 and selected the
full result by the commit.

Run 3. Synthesis had rebuilt the commit into the front of the full compare
again (link0, 7.06 ns), and the write count adder fed a five-LUT compare
(6.85 ns). Seed 2 missed tx_clk on the reader's ready terms to the read
word enable, one net of 3.27 ns (8.18 ns). Commit 924547d kept both full
outcomes as nets, loaded the read word in every idle cycle and made the
reader wait while a retire is in flight.

Run 4. The kept compare was now the worst path of every word clock: the
write count adder and a chain of six LUTs (link1 on seed 1, 0.088 ns
short). On seed 4 the last tail stage sat beside the byte select, and its
net to the FCS byte select beside the pins was 5.85 ns. Seed 2 routed for
4,202 s and missed tx_clk through the reader's idle state, which synthesis
had merged into the descriptor RAM's output LUT beside the packer, with two
nets of 2.6 ns. Commit 5e31ff0 compares the full flag in Gray code against
registered Gray counts and moves the tail stages after the FCS logic as
plain registers.

Run 5. Timing met the sign-off rule for the first time, with seeds 1, 2
and 4. The word clocks rose to 174.13 to 217.20 MHz and tx_clk to 132.70 to
147.47 MHz, and core_clk became the closest clock (87.56 MHz on seed 3 from
a packer register through the snapshot publisher's token logic, 9.41 ns of
routing). The four-state run failed to compile, because Icarus does not
accept an unpacked array driven by both a continuous assignment and a
process, which Verilator and Yosys accept. Commit 39996a3 rewrites the
output stages, and registers the reader's first word address on arrival
from the descriptor RAM, which removes the run 4 path.

Run 6. The four-state run passed on both images, and the word clocks kept
their margin (171.67 to 226.96 MHz). tx_clk missed on seeds 1 and 2 from
the reader's phase to its count, 9.08 and 8.78 ns with nets of 2.9 and 2.8
ns: the phase decode that enabled the read word and lane was shared with
the count logic and placed beside the read address near the buffer.
Commit f709a6a gives the read word and lane two flags of their own,
registered from the sequencer's state.

11. Placement Regions
=====================

The third attempt at link regions was made on the RTL of commit 41210cc:
the link word-domain regions alone (variant 4 of Full Image Trials, section
17, which had placed and routed on the RTL of commit 26e3b60) held all four
seeds in the static placer's final legalisation of 63,910 cells for 77
minutes with no further log line, and the runs were stopped. With variant 5
(link and MAC regions) and variant 2 (anchored flip-flops) this makes three
region floorplans that the placer did not legalise. The release places with
the block RAM rows only, and the paths that the regions were to shorten
were registered or restructured in the RTL instead (section 10).

12. Not Checked
===============

The items below were not run or not measured in this release.

- The hold margin, which nextpnr does not print, and hold between
  unrelated clocks.
- The reset crossings, which have no routed bound.
- The bitstream was not loaded into a device.
