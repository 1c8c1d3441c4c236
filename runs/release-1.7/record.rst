.. ===========================================================================
.. record.rst : release 1.7 runs, core and channel reset copies
.. ===========================================================================

=======================
Release 1.7 Run Record
=======================

1. Runs
=======

``make release`` was run three times as one command, each time on a clean
clone with an empty build folder, under ``env -i`` with only PATH, an empty
HOME and TMPDIR=/tmp, with yosys 0.69 and nextpnr-ecp5 0.11.1 on seeds 1 to
4. The runs are below.

=======  ========  ========  ========================================================
Run      Commit    Time      Verdict
=======  ========  ========  ========================================================
first    7a3657d   5,739 s   failed: the netlist smoke test found no net for its
                             channel reset probe (section 5); every other check
                             passed
second   c276c66   -         stopped by hand in place and route after 57
                             minutes, with no figure
third    da85989   6,360 s   passed every check, sections 2, 3 and 6
=======  ========  ========  ========================================================

Release 1.7 is commit da85989. Its RTL, flow and scripts are those of
commit c276c66, which differs from 7a3657d only in the smoke test's
wrapper. Against release 1.6 (commit be56b74) it restores the 5 % margin on
every clock, which release 1.6 missed on core_clk on all four seeds and on
link 1's word clock on seed 3. Pins,
banks, clocks, PLL settings, templates, datagram layout and floorplan are
those of release 1.0, every repair of release 1.6 stays, and the reset check
passes (open 0, waived 703, one-bit 35). The changes are below.

=====================================  =====================================================
Change                                 Reason and test
=====================================  =====================================================
core and channel reset copies          12 copies of the core reset and 3 of each channel
                                       reset, each a three-flop chain of its own, one per
                                       unit; one stage had reached every unit of the die
                                       through gates shared by three units; tb/stages, 95
                                       checks, 7 of 7 plants
flush reset of feed pairs 0 to 2       the channel copy alone, with no gate
                                       (CHAN_HOLDS_CORE)
event queue push register              the validator's pushes crossed its block RAM row
                                       into the count; one core_clk cycle more per event
event queue mark                       taken from the early sum, the late push selecting
                                       between two compares
back channel                           its own copy of the word reset, kept copies of the
                                       held flag and of load_q for the payload with the CRC
                                       and for the header
release summary                        fails a clock short of 5 % above its LPF frequency
                                       on any seed, or with fewer than four seeds
netlist smoke wrapper                  reads each channel reset from its link copy
=====================================  =====================================================

2. Timing
=========

Every seed met every clock with no hold violation, and every clock ran at
least 5 % above its frequency on every seed, against 94.5 MHz for core_clk,
131.25 MHz for tx_clk and mgmt_rx_clk and 157.5 MHz for the link word
clocks. The figures of the third run are below, in MHz. The first run,
on the same netlist, gave the same figure for every clock and seed.

==============  ========  ========  ========  ========
Clock           Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========
core_clk        104.48    103.14    107.53    99.17
tx_clk          148.39    149.01    145.82    146.93
link0_word_clk  201.57    185.94    194.93    205.76
link1_word_clk  203.00    179.21    184.47    203.71
link2_word_clk  229.10    218.63    218.48    205.34
mgmt_rx_clk     160.80    157.46    156.15    182.18
==============  ========  ========  ========  ========

The worst core_clk paths are below. Only seed 4's is a reset, pair 3's
flush reset, which is the core copy or the discard request and so keeps
one gate.

====  ========  ======  ==============================================================
Seed  Delay ns  Levels  Path
====  ========  ======  ==============================================================
1     9.57      10      validator 0 pipeline into the event queue's push register
2     9.70      15      pair 1 packer, closing state through the words RAM into the
                        free-space sum
3     9.30      12      pair 2 packer, the same path
4     10.08     2       core copy 9 through pair 3's flush gate to its packer, 9.04 ns
                        of route
====  ========  ======  ==============================================================

Place and route took 3,443 to 6,139 s a seed in the third run, with four
side by side (2,937 to 5,524 s in the first). placement.png is seed 1's
placement and hierarchy.tsv its use per hierarchy, the same in both runs.

3. Other Figures
================

The remaining figures of the third run's summary are below. Every figure
that the first run also gave was the same.

============================  ===================================================
Check                         Figure
============================  ===================================================
Crossings                     every crossing found and within its bound
Device use                    53,202 LUT4, 44,432 flip-flops, 122 EBR, 86 I/O
Growth                        validator 6,444 LUT4 (+6.4 %), encoder 975 (+2.7 %)
Pins and clocks               188 items equal to commit f709a6a
Rates                         4.000 to 4.001 M records/s offered per channel,
                              20,000 of 20,000 published; link burst 9.376 to
                              9.377 M/s
Latency                       worst 699.2 ns over the long runs (681.5 ns in
                              release 1.6), A/B skew 0.0 ns
Snapshot cycle                2,490.22 us full, 516.10 us empty
W                             capture to pins 24,095.1 ns, W 34,095.1 ns
Member runs, long set         6 of 6, worst recovery 5,439.0 us of 15,359.6 us,
                              largest hold 8,808 of 20,642 entries
Seed regression               link 100 of 100 seeds, validator, feed, transmit,
                              management and stage 20 of 20 each, top level 10
                              of 10
Line coverage                 96.0 % (2,941 of 3,064 lines)
Smoke test                    random_small passed on the gate netlist,
                              636.8 us, latency 653.4 ns, A/B skew 0.0 ns
Four-state run                30 of 30 and 33 of 33 monitors, no unknown value
Protocol models               36 of 36 checks
Bitstream                     seed 1, 1,526,766 bytes
============================  ===================================================

4. Place-and-Route Trials
=========================

Three trials placed and routed the full image with ``make
pnr-full-signoff`` on seeds 1 to 4, each on a copy of the work tree, before
the release runs. Their core_clk figures are below, in MHz, beside release
1.6 and the first and third release runs. A dash marks a seed that was
stopped by hand.

=================================  ========  ========  ========  ========
RTL                                Seed 1    Seed 2    Seed 3    Seed 4
=================================  ========  ========  ========  ========
release 1.6, commit be56b74        93.98     91.63     91.21     91.17
first trial                        90.36     100.86    92.49     97.26
second trial, commit d167a46       98.31     95.04     -         90.13
third trial, commit c2cfaff        104.48    103.14    -         99.17
first release run, commit 7a3657d  104.48    103.14    107.53    99.17
third release run, commit da85989  104.48    103.14    107.53    99.17
=================================  ========  ========  ========  ========

The first trial had copies of the last stage fed from the chain's second
stage, as the transmit copies are, the event queue's new mark and the back
channel's copies. Every core and channel copy was placed beside its
synchronizer, at x 84 to 105 and y 38 to 50 on all four seeds, held there
by the chain's stage and the request that every copy shares, so pair 0's
reset still crossed the die (9.24 ns of route on seed 4). Seeds 1 and 3
were limited by the validator 0 push routed 3.30 ns along its block RAM
row into the event queue's count.

The second trial gave every copy a chain of its own and registered the
queue's pushes. The copies still sat beside the synchronizers (x 90 to 101),
and the feed pairs' flush gate (core copy or channel copy or discard) then
set seeds 1 and 4 (10.17 and 11.10 ns, 9.13 and 10.05 ns of route). Link
0's word clock reached 157.48 MHz on seed 2, 0.02 MHz short, on load_q's
route to the header shift register's LSR inputs. Seed 3 was stopped after
95 minutes of routing.

The third trial drove the flush reset of pairs 0 to 2 from the channel
copy with no gate and gave the header its own copy of load_q. Its seed 3
was stopped by hand by mistake, and the first release run's seed 3 stands
for it.
The release run's netlist is that of the third trial, and its seeds 1, 2
and 4 gave the same figures.

The change of the event queue's mark alone was proved equal to the old
queue by SBY k-induction at depth 20, with a miter of the two queues of
depth 16 under the same pushes and ready, checking the mark, the full flag,
the output valid, the count and both pointers. A mark planted one entry
late failed at step 16. The push register changes the queue's timing and
was checked by the unit and top-level tests only.

A wrapper module around the kept flip-flop cells was tried and dropped:
nextpnr-ecp5 0.11.1 stopped packing the pass-through image with 58
"$PACKER_GND_NET user port M connected to incorrect net" errors, one for
each wrapped cell whose input is another flop.

5. First Run
============

The first run gave the timing of section 2 and every other figure of
section 3, but its smoke stage stopped before simulating: "probes.txt lists
a probe with no source: MISSING chan_rst (looked for chan_rst)". With the
copies, the channel synchronizers' own stages drive only the snapshot walk
and the reset requests of clocks, and the gate netlist names their nets
after other nets. The smoke wrapper now reads each channel reset from the
last flop of its link copy, found by instance name, which releases on the
same edge. Built on the gate netlist of the first run, the mended wrapper
found every probe, and the smoke test run alone on that netlist with it
(``make -C tb/netlist smoke IMAGE=full``, 2,015 s) passed: random_small,
636.8 us simulated, latency 653.4 ns, A/B skew 0.0 ns. The second run, on
commit c276c66, was stopped by hand in place and route after 57 minutes,
before any stage had ended.

6. Third Run
============

The third run, on commit da85989, passed every check. A few lines of its
output are below.

::

    netlist_shim: 35173 nets, 48 probes from the netlist, 17 tied off
    PASS random_small  ... latency_ns=653.4 ... sim_us=636.8 skew_ns=0.0
    The committed seed 1 passed, and 3 of the other 3 seeds passed, so the
    set meets the sign-off rule.
    Every crossing was found and is within its bound.
    release: every check passed, summary in build/flow/release/summary.rst

Synthesis wrote the same netlist as in the first run (mdp_top.json and the
gate netlist compared byte for byte), and every seed routed to the same
figures, so nextpnr-ecp5 repeated its result for one netlist, seed and
option set. Only the run times differ, with seed 1 at 6,139 s against
5,524 s in the first run.

7. Not Checked
==============

The items below were not checked.

* The copies of the validators (core copies 3 to 5, channel copies 1, 4 and
  7 beside the validator) and of the snapshot publisher (core copy 10) are
  simulated at their loads only in the top-level runs of the full image,
  not in the stage test, which runs the pass-through image.
* The back channel's word reset copy is simulated in the link unit test
  and the top-level runs, not in the stage test.
* No bitstream was loaded into a device.
