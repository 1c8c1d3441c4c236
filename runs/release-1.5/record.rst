.. ===========================================================================
.. record.rst : release 1.5 run, per-feed A/B arbitration
.. ===========================================================================

=======================
Release 1.5 Run Record
=======================

1. Run
======

``make release`` was run as one command on a clean clone of commit
e7aed74 with an empty build folder, under ``env -i`` with only PATH, an
empty HOME and TMPDIR=/tmp. Against release 1.4 (commit 0b5478b) the
commit brings the member-side decoder to the per-feed A/B arbitration of
the Functional Specification, section 10.2, with its decoder unit tests and
the member runs' path skew decodes, owes pair 3's restart mark from every
core reset until a datagram retires outside a flush, adds the top-level
runs core_reset_mark_discard, channel_reset_in_copies,
transmit_reset_in_copies, join_after_lowered_resync, pass_phy_reset_hold
and mgmt_receive_full, drives the back channel's header enables from one
register and takes one more register of its acknowledge. Pins, banks,
clocks, PLL settings, templates, datagram layout and floorplan are those of
release 1.0. The release now also runs ``make model`` as a stage.

The run took 4,222 s (70 minutes) on the 15-core build machine, while a CI
run of the same commit shared it for its first 24 minutes.

The release **failed**. Timing, crossings, rates, latency, the snapshot
cycle and W, the long member runs with their skew decodes, the smoke test,
the four-state run, the bitstream, growth and the frozen pins all met their
bounds, and every clock ran at least 5 % above its frequency on all four
seeds. Three checks failed. The summary's verdict was

    The release failed for the reasons below.

    - Line Coverage: coverage run core_reset_mark_discard failed: pair 3:
      discard at 566874 ns found (838, 17, True) (closed, copies taken, mark
      owed) and walk mark pending 1; the case places it at (838, 17, True)
      with the mark started
    - Seed Regression: testbench top failed on seeds 2 3 4 5 6 7 8 9 10
    - Protocol Models: model summary build/flow/release/model/summary.txt
      gives no state count for link_replay

Release 1.4 therefore stays the current release. This was the only release
run of commit e7aed74.

2. Timing
=========

Every seed met every clock with no hold violation. The margin targets are
94.5 MHz for core_clk, 131.25 MHz for tx_clk and 157.5 MHz for the link word
clocks. The figures of the run are below, in MHz.

==============  ========  ========  ========  ========
Clock           Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========
core_clk        96.68     104.83    105.08    104.66
tx_clk          133.30    146.52    149.10    137.02
link0_word_clk  179.47    175.19    189.21    165.21
link1_word_clk  203.96    218.87    195.24    216.17
link2_word_clk  198.85    209.03    226.14    222.52
mgmt_rx_clk     214.22    193.42    202.10    211.51
==============  ========  ========  ========  ========

The smallest margins are tx_clk on seed 1, 1.6 % above its target, with a
MAC's byte path, and core_clk on seed 1, 2.3 % above, so no clock keeps the
third that the team aims for. Routing took 2,467 to 3,762 s a seed.

3. Other Figures
================

The remaining figures of the summary are below.

============================  ===================================================
Check                         Figure
============================  ===================================================
Crossings                     every crossing found and within its bound; bundle
                              acknowledge 0.92 to 1.11 ns of 6.67 ns
Device use, seed 1            53,437 LUT4, 43,983 flip-flops, 122 EBR, 86 I/O
Growth                        validator 6,533 LUT4 (+7.8 %), encoder 975 (+2.7 %)
Pins and clocks               188 items equal to commit f709a6a
Latency                       worst 686.1 ns over the long runs, A/B skew 0.0 ns
Snapshot cycle                2,490.22 us full, 516.10 us empty
W                             capture to pins 24,097.4 ns, W 34,097.4 ns
Line coverage                 95.9 % (2,898 of 3,022 lines)
Smoke test                    random_small passed, latency 644.1 ns
Four-state run                30 of 30 and 33 of 33 monitors, no unknown value
Bitstream                     seed 1, 1,508,198 bytes
============================  ===================================================

4. Member Runs and Path Skew
============================

The six long runs passed their member runs, each decoded again at eight
path skews of B against A, with datagrams removed from one feed only and
from both. No one-feed loss at a skew up to T made an instrument unknown in
the long set. The table below is taken from the summary.

===============  ============================================  ========  ==========  ===========  =========  ======
Run              Skews us                                      One-feed  Unknown     Unknown      Worst us   Hold
                                                               losses    up to T     above T
===============  ============================================  ========  ==========  ===========  =========  ======
long_random      +5.8 -1.5 +15.1 -11.7 +9.7 -4.7 +16.3 -14.0  710       0           9,272        1,681.4    1,300
long_rate        +2.6 -7.7 +18.3 -17.4 +5.5 -1.1 +19.3 -15.3  797       0           2,560        1,720.0    3,968
long_link_burst  +0.4 -1.6 +10.4 -11.1 +9.3 -6.2 +19.5 -11.1  1,225     0           0            812.7      0
long_worst       +6.7 -3.3 +11.3 -19.7 +2.9 -2.0 +10.1 -15.0  736       0           5,888        1,246.8    4,632
long_restarts    +7.8 -4.1 +14.9 -14.9 +3.9 -3.8 +10.8 -12.5  1,016     0           8,376        1,746.2    3,074
long_full_books  +7.7 -4.5 +12.0 -15.0 +6.3 -5.0 +19.9 -11.2  3,507     0           5,712        5,431.5    8,816
===============  ============================================  ========  ==========  ===========  =========  ======

The worst recovery took 5,431.5 us against its bound of 12,809.8 us and the
largest hold was 8,816 entries against 20,642. No check was waived.

5. Failures
===========

The top-level run core_reset_mark_discard places a transmit reset at a host
core reset's restart mark while the walk is sending it. On seed 1 the
discard meets the mark started, as the case wants. On seeds 2, 3 and 6 to
10 of the regression, and in the coverage image, the discard arrives while
the mark is still pending in the walk, and the placement check fails. The
rule itself holds on those seeds, because a pending mark is sent after the
discard, but the case does not then exercise a mark cut inside the walk.
After the run the testbench's wait was moved to the mark's last token in
the walk (commit 48d9905), and the case passed on seeds 1 to 10 and on the
coverage image; that was not a release run.

The member runs failed on two seeds. On seed 4 start_of_day_books lost
datagram 18 of pair 1 on one feed at skews of +7.7 us and -3.5 us, and on
seed 5 restart_after_traffic lost datagram 33 of pair 0 at -7.9 us. Each
loss became a gap that made 256 instruments unknown, where the rules
promise none up to T. In sparse traffic a feed that lost a datagram and
delivered nothing in the T before its twin's copy goes down, and a loss on
the twin is then declared at once (README known issue 48). The member runs
keep opposite-feed losses 2T + 20 us apart, but these cases lost a single
datagram, so the down rule needs changing, not the runs.

The release's model stage ran link_replay and validator_pipeline with their
variants. validator_pipeline and link_replay with three faults ran past the
300 s limit under the load of the four routers, the regression and the long
runs, and the summary could not read the stage's lines, whose format
(``rules fired in N s, M s wall``) its parser did not know. The parser and
its test fixture were corrected on commit 9f61dd5 against a real summary.
``MODEL_THREADS=3 make model`` was run again alone on the models of commit
e7aed74 after the release and passed all 21 checks, validator_pipeline in
159 s and link_replay with three faults in 172 s. The feed recovery model of
the member rules was not committed when the run began and is not part of
it. It was committed afterwards, and make model then passed 33 checks
(README known issue 53).

6. Place-and-Route Trials
=========================

Two trials of ``make pnr-full-signoff`` came before the release, each on all
four seeds. The table below gives the figures that decided a change.

=====  ==========================  ======================================================================
Trial  RTL                         Result
=====  ==========================  ======================================================================
1      restart mark owed flag      seed 4 link0_word_clk 148.72 MHz: load_q to a gate placed at (90,56),
                                   3.72 ns, then to the 128 header enables at (42,60), 2.43 ns; the
                                   header enable now comes from one register
2      trial 1 with that fix       seed 3 link1_word_clk 136.97 MHz: bundle_request to a gate beside the
                                   acknowledge synchronizer at (70,51), 3.43 ns, then to bundle_held's
                                   enable at (7,60), 3.29 ns; one more register of the acknowledge now
                                   sits beside the handshake
=====  ==========================  ======================================================================

The release run is the first routing of the second fix, and every seed met
every clock with it.

7. Not Checked
==============

No member capture from a real network card was decoded. The feed recovery
model was not run by the release. The netlist smoke test ran random_small
only, and the new placed-reset cases do not run on the gate netlist.
