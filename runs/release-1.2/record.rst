.. ===========================================================================
.. record.rst : release 1.2, credit and margin, one make release
.. ===========================================================================

=======================
Release 1.2 Run Record
=======================

1. Run
======

``make release`` was run as one command on a clean clone of commit
c73d712 with an empty build folder. The commit sends a link credit of 127
in every message and registers every unit interface that set the margins
of release 1.1, on the same pins, banks, clocks, PLL settings, templates,
feed format and floorplan as release 1.0. The release first compared the
LPF, the device options and the clock primitives with commit f709a6a, then
ran synthesis, the four seeds of the full image with the block RAM rows of
flow/floorplan.py, the long runs, line coverage, the netlist smoke test, the
Icarus four-state run and the growth check side by side with eight job
slots, and ended with the seed summary, the crossing check, the pack of
seed 1, the count per hierarchy and the summary. Each stage's stamp held
the versions of the tools it ran: Yosys 0.69 with read_slang, nextpnr-ecp5
0.11.1 with the static placer, ecppack, Verilator 5.046, Icarus Verilog 13
and Python 3.11. The run took 2,901 s (48 minutes), beside a clean-clone CI run for part of it.

The release **passed**. Every seed met every clock, with no allow-fail or
allow-unconstrained option, every clock met its 5 % target on every seed,
and every other figure met its bound. The summary's verdict was

    Every check of the release passed.

One earlier run of the same command, on a clean clone of commit 108c275,
failed. Every stage passed except the four-state run of the full image,
which Icarus 13 did not elaborate: the snapshot walk assigned its chunk
table, an unpacked array, in one statement, which Icarus rejects. Commit
c73d712 gives the Icarus copy an element-wise assignment through the
listed rewrites of tb/netlist/icarus_sources.py and leaves the RTL
unchanged, so the routed figures below are those of both runs, seed by
seed.

2. Timing
=========

Each clock was timed by nextpnr-ecp5 after routing. Each cell gives Fmax in
MHz and slack in ns. The target of the release is every clock at least 5 %
above its frequency on every seed: core_clk 94.5 MHz, tx_clk and
mgmt_rx_clk 131.25 MHz and the link word clocks 157.5 MHz.

==============  ==========  ==========  ===============  ===============  ===============  ===============
Clock           Constraint  5 % target  Seed 1 MHz / ns  Seed 2 MHz / ns  Seed 3 MHz / ns  Seed 4 MHz / ns
==============  ==========  ==========  ===============  ===============  ===============  ===============
core_clk        90.00       94.50       104.46 / +1.538  106.32 / +1.705  105.70 / +1.650  106.72 / +1.741
link0_word_clk  150.01      157.50      179.57 / +1.097  169.35 / +0.761  193.42 / +1.496  191.86 / +1.454
link1_word_clk  150.01      157.50      210.75 / +1.921  190.99 / +1.430  194.74 / +1.531  206.14 / +1.815
link2_word_clk  150.01      157.50      192.90 / +1.482  196.50 / +1.577  212.00 / +1.949  189.79 / +1.397
mgmt_rx_clk     125.00      131.25      185.70 / +2.615  187.65 / +2.671  194.44 / +2.857  186.71 / +2.644
tx_clk          125.00      131.25      139.51 / +0.832  138.87 / +0.799  149.86 / +1.327  147.67 / +1.228
==============  ==========  ==========  ===============  ===============  ===============  ===============

The closest clock to its target is tx_clk on seed 2, 5.8 % above 131.25
MHz, and core_clk keeps at least 10.5 % above 94.5 MHz. The result of each
seed is below.

====  ======  ==========  =======
Seed  Result  Hold viol.  Seconds
====  ======  ==========  =======
1     pass    0           2656
2     pass    0           2671
3     pass    0           2327
4     pass    0           2112
====  ======  ==========  =======

Hold. No seed has a hold violation. nextpnr-ecp5 prints only hold
violations and no margin, and paths between unrelated clocks are not
checked for hold.

The worst path of each seed is below. No worst path is a route between units
any more. The core_clk paths lie inside one unit, and the tx_clk paths are
a reset copy's route to its reader or a MAC's byte path.

====  =========  ========  ========  ======  ======================================================
Seed  Clock      Delay ns  Route ns  Levels  Path
====  =========  ========  ========  ======  ======================================================
1     core_clk   9.57      6.94      15      validator 2 slot register to its event queue's
                                             almost-full register
2     core_clk   9.41      7.57      8       management engine bus address to the register bank
3     core_clk   9.46      7.05      11      pair 2 packer close to the words RAM and its retire
                                             carry chain
4     core_clk   9.37      6.79      13      validator 1 slot register to its event queue's
                                             almost-full register
1     tx_clk     7.17      6.49      0       reset copy 9 to a pair 3 reader reset input
2     tx_clk     7.20      5.91      5       pair 2 MAC A tail byte path
3     tx_clk     6.67      5.38      5       pair 0 MAC A tail byte path
4     tx_clk     6.77      6.09      0       reset copy 9 to a pair 3 reader reset input
====  =========  ========  ========  ======  ======================================================

3. Clock-Domain Crossings
=========================

The crossing check found every crossing of the clock plan on seed 1, and
every one was within its bound. The rows below are the worst of each kind.

=======================  =========================================  =========  ========  ========  ======
Clocks                   Data                                       Endpoints  Worst ns  Bound ns  Result
=======================  =========================================  =========  ========  ========  ======
link_clk[n] -> core_clk  record FIFO write count                    8 each     1.20      6.67      pass
core_clk -> link_clk[n]  record FIFO read count                     8 each     1.36      6.67      pass
link_clk[n] -> core_clk  bundle request, bundle held, word trained  3 each     1.21      11.10     pass
core_clk -> link_clk[n]  bundle acknowledge                         1 each     1.42      6.67      pass
core_clk -> link_clk[n]  held bundle                                75 each    2.40      6.67      pass
core_clk -> tx_clk       descriptor write count                     16         1.48      8.00      pass
tx_clk -> core_clk       retire count                               16         1.32      8.00      pass
core_clk -> tx_clk       flush request                              4          1.49      8.00      pass
tx_clk -> core_clk       flush acknowledge                          4          1.59      11.10     pass
core_clk -> tx_clk       port enable                                8          2.84      8.00      pass
core_clk -> tx_clk       other port register fields                 1,600      2.76      8.00      pass
core_clk -> tx_clk       counter request                            4          1.00      8.00      pass
tx_clk -> core_clk       counter acknowledge                        4          1.12      11.10     pass
tx_clk -> core_clk       counter hold                               384        1.70      11.10     pass
mgmt_rx_clk -> core_clk  receive slot count                         3          0.94      8.00      pass
mgmt_rx_clk -> core_clk  receive drop count                         16         1.12      8.00      pass
core_clk -> mgmt_rx_clk  receive read count                         3          0.97      8.00      pass
core_clk -> tx_clk       reply slot count                           3          0.93      8.00      pass
tx_clk -> core_clk       reply read count                           3          0.91      8.00      pass
tx_clk -> core_clk       reply sent count                           16         1.34      8.00      pass
any -> core_clk          clock-alive toggles                        4          1.41      11.10     pass
=======================  =========================================  =========  ========  ========  ======

The held bundle has 75 endpoints a link against 82 in release 1.1, because
the occupancy that fed the old credit is gone and the credit field is a
constant. The transmit reset now reaches 33 endpoints from any clock, the
synchronizer and its 13 copies among them, reached in at most 4.03 ns. The
word-domain and FIFO resets (worst 8.04 ns), the power reset, the transmit
reset and the receive reset have no bound, because their assertion is
asynchronous and their release is synchronized in the destination domain.

4. Device Use and Growth
========================

Device use on seed 1 is compared below with the estimates of the
requirements, which are not targets.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              53,335  83,640     63.8 %  44,400
Flip-flop         43,837  83,640     52.4 %  -
EBR (DP16KD)      122     208        58.7 %  134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

Every stage of this release sits outside the validator and the encoder, so
their growth against release 1.0, judged on each unit synthesized alone by
``scripts/unit_growth.py``, is that of release 1.1.

===========  =========  ==============  ===========  =====  =========
Unit         Resource   Alone, f709a6a  Alone, now   Bar    Result
===========  =========  ==============  ===========  =====  =========
validator    LUT4       6,059           6,533        6,664  pass
validator    EBR        32              32           32     pass
encoder      LUT4       949             975          1,043  pass
encoder      EBR        0               0            0      pass
packer       LUT4       823             852          -      reported
===========  =========  ==============  ===========  =====  =========

The packer grew by 29 LUT4 and 52 flip-flops with its ready copies and the
count pulses. The routed counts per hierarchy are in hierarchy.tsv beside
this record.

5. Rates, Latency and A/B Skew
==============================

The full-length runs of the top-level testbench gave the figures below. The
long random run carries trades as about a quarter of its records.

===============  ======  ============  ================  =======  ===========
Run              Result  Simulated us  Worst latency ns  Samples  A/B skew ns
===============  ======  ============  ================  =======  ===========
long_random      pass    8947.8        687.8             10718    0.0
long_rate        pass    5070.4        675.5             2748     0.0
long_worst       pass    5276.0        681.4             6        0.0
long_pass_rate   pass    6625.2        500.9             6        0.0
long_link_burst  pass    2175.4        -                 0        0.0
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
frames of 244 bytes on each A and each B port. The link burst keeps its
9.376 to 9.377 M records/s with the credit of 127.

The worst latency over the long runs is 687.8 ns (bound 1,000 ns), and the
longest wait of a datagram in the rate run is 686.9 ns (bound 2,000 ns).
The skid buffer in front of each packer adds one core cycle, and the planned
total is 767.9 ns at the FPGA pins (Interface Budgets, section 2), under
the 800 ns that the line-side reading with a PHY latency of 200 ns
(assumed) needs. A/B skew is 0.0 ns in every run.

6. Coverage, Smoke Test and Four-State Run
==========================================

The short set of the top-level testbench on both images hit the RTL lines
below (bound 90 %).

=============  =========  =====  ========
Folder         Lines hit  Lines  Coverage
=============  =========  =====  ========
rtl            20         20     100.0 %
rtl/feed       421        458    91.9 %
rtl/link       412        425    96.9 %
rtl/mgmt       832        902    92.2 %
rtl/top        80         80     100.0 %
rtl/tx         515        522    98.7 %
rtl/validator  556        557    99.8 %
total          2,836      2,964  95.7 %
=============  =========  =====  ========

The gate netlist of the full image ran random_small and passed: 636.1 us
simulated, worst latency 639.0 ns, A/B skew 0.0 ns. The netlist wrapper
reads the transmit reset from its first copy, because the synchronizer's
own last stage drives no logic and is removed.

Both images ran in Icarus from power-on through reset release and passed:
30 of 30 monitors (pass-through) and 33 of 33 (full) armed, no unknown value
in 21,000 ns. In the first run on commit 108c275 the full image did not
elaborate (section 1).

7. Pins, Clocks and Pack
========================

``scripts/check_frozen.py`` compared 188 items with commit f709a6a: every
LPF statement, the device options and the instances core_pll, tx_pll and
the link word divider. It found no difference.

ecppack packed seed 1 into mdp_top.bit, 1,509,061 bytes. It has not been
loaded into a device.

8. Placement
============

The picture shows seed 1. The validators fill most of the die along their
RAM rows, the encoders sit at the left edge, the feed pairs and the
management port at the right and the snapshot publisher below the middle.

.. image:: placement.png

9. Before and After
===================

The release is compared below with release 1.1 (commit 5a72cc6).

============================  ==========================  ==========================
Item                          Release 1.1                 Release 1.2
============================  ==========================  ==========================
core_clk, seeds 1 to 4        91.88, 102.82, 92.07,       104.46, 106.32, 105.70,
                              100.68                      106.72
core_clk slack                +0.227 to +1.385 ns         +1.538 to +1.741 ns
tx_clk, seeds 1 to 4          136.95, 131.61, 135.37,     139.51, 138.87, 149.86,
                              132.07                      147.67
Link word clocks              181.06 to 213.17            169.35 to 212.00
mgmt_rx_clk                   188.79 to 203.09            185.70 to 194.44
Link credit                   127 less the occupancy      127
FIFO fill behind a held       about 87 records            126 records
validator
LUT4, flip-flops, EBR         52,958, 42,967, 122         53,335, 43,837, 122
Worst latency, long runs      674.1 ns                    687.8 ns
Line coverage                 95.4 %                      95.7 %
Short set                     36 runs                     37 runs
Bitstream                     1,511,287 bytes             1,509,061 bytes
============================  ==========================  ==========================

10. Trials Before the Release
=============================

The full image was placed and routed twice with ``make pnr-full-signoff``
before the release, each on a copy of the working tree. Before each trial
the worst path of every seed of the run before was listed with its change.

The worst paths of release 1.1 and the changes of the first trial are
below.

====  =========  ========  ==========================================  =========================================
Seed  Clock      Delay ns  Path                                        Change
====  =========  ========  ==========================================  =========================================
1     core_clk   10.88     pair 2 packer run state, placed by its      registered copies of the run state and
                           words RAM beside the reader, to the         the room check beside the merge
                           stage merge
2     core_clk   9.73      snapshot slice to the pair 3 packer's       skid buffer in front of every packer
                           byte count
3     core_clk   10.86     snapshot walk state to validator 1's        request stages beside every validator
                           issue logic
4     core_clk   9.93      snapshot instrument to validator 1          request stages beside every validator
1-3   tx_clk     7.30 to   transmit reset register to a pair 0         13 kept copies of the last
                 7.60      reader reset input, 6.6 to 6.9 ns of        synchronizer stage
                           route
4     tx_clk     7.57      pair 1 reader count to its ready            (in the second trial) phase ends
                           register, 9 levels                          decided a cycle ahead
====  =========  ========  ==========================================  =========================================

The first trial (the tree of commit de9b6dd with the request stages, the
skid buffers, the packer copies and the reset copies) met tx_clk at 139.39
to 149.54 MHz on every seed. core_clk reached 99.76, 87.12, 92.25 and
101.09 MHz, and seed 2 missed 90 MHz by 0.368 ns. Every seed's worst
core_clk path now lay inside the snapshot walk: from its field register
through the FAST coding of a chunk (13 LUT levels) into the token register
on seeds 1, 2 and 4 (9.89 to 11.48 ns), and from the snapshot slice,
placed beside the pair 3 skid buffer, through the gearbox ready into the
token logic on seed 3 (10.84 ns). Seed 1 also put link 0's word clock at
153.70 MHz, under its 157.5 MHz target: the framer's mode register had been
pulled towards the core's trained-flag synchronizer, 3.19 ns away. Seed 2's
next endpoint, at 10.54 ns, was link 1's status counters behind the
sequence compare.

The second trial carried the changes below, and its RTL is the release
RTL. Its figures are those of section 2, seed by seed.

- The snapshot walk codes every chunk of the state in hand in parallel into
  registers and sends from them from the state's second cycle.
- The framer's trained flag leaves from a register of its own.
- The link status counters step from registered pulses.
- The feed reader decides each phase end a cycle ahead.
- The link core sends a credit of 127 in every message.

11. Planted Changes of the New Stages
=====================================

Each new register stage is held by an assertion or a testbench check, and
each was seen to fail on a planted change in a copy of the RTL.

=============================================  ===============================================
Planted change                                 What fired
=============================================  ===============================================
request stage latches its valid until the      request_stage: request taken twice (top-level
next take                                      runs r1_same_instrument_64, r10_full_side_cross,
                                               resync_race)
reset copy with a synchronous set, and a copy  stage test: copies and loads not in reset with
from the last stage                            tx_clk stopped, MACs released on different edges
skid buffer ready ignores its spare register   entry_skid: beat taken while the spare register
                                               is full (transmit unit test)
skid buffer output not held                    entry_skid: output beat changed before it was
                                               taken (transmit unit test)
packer run copy and room copy opened during    feed_packer: run copy set outside the run state,
the flush (row accept_during_flush)            datagram opened without room (transmit table)
chunk table sent in a state's first cycle      snapshot_publisher: chunk table differs from the
                                               coding of step (feed unit test)
trained flag tied high                         link_frame: trained flag differs from the mode
                                               (link unit test)
reader phase end one byte early (short_gap)    feed_reader: phase end flag differs from the
                                               count (transmit table)
=============================================  ===============================================

12. Not Checked
===============

The items below were not run or not measured in this release.

- The hold margin, which nextpnr does not print, and hold between
  unrelated clocks.
- The reset crossings and the 13 transmit reset copies, which have no
  routed bound.
- The bitstream was not loaded into a device.
- Placement regions for the links and MACs, which were not tried again.
- The feed pair and the snapshot publisher alone out of context with the
  skid buffer, the packer copies and the chunk table.
