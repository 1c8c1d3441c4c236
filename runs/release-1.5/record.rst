.. ===========================================================================
.. record.rst : release 1.5 runs, per-feed A/B arbitration
.. ===========================================================================

=======================
Release 1.5 Run Record
=======================

1. Runs
=======

``make release`` was run twice as one command, each time on a clean clone
with an empty build folder, under ``env -i`` with only PATH, an empty HOME
and TMPDIR=/tmp. The runs are below.

=======  ========  =======  ========================================================
Run      Commit    Time     Verdict
=======  ========  =======  ========================================================
first    e7aed74   4,222 s  failed: a top-level placement check, the member runs of
                            seeds 4 and 5, and the reading of the model stage
second   08d2738   3,991 s  **passed**: every check of the release
=======  ========  =======  ========================================================

Release 1.5 is commit 08d2738. Against release 1.4 (commit 0b5478b) it
brings the member decoder to the per-feed A/B arbitration of the Functional
Specification, section 10.2, with the snapshot rules of 10.4 and the bound
of 10.6, its decoder unit tests written from the specification, the member
runs' decodes at eight path skews drawn from the seed, and the feed recovery
Murphi model, which ``make model`` runs as a release stage. In the RTL it
owes pair 3's restart mark from every core reset until a datagram retires
outside a flush, drives the back channel's header enables from one register
and takes one more register of its acknowledge, and it adds the top-level
runs core_reset_mark_discard, channel_reset_in_copies,
transmit_reset_in_copies, join_after_lowered_resync, pass_phy_reset_hold
and mgmt_receive_full. Pins, banks, clocks, PLL settings, templates,
datagram layout and floorplan are those of release 1.0. The RTL of the two
runs is the same, and section 7 lists what changed between them.

The second run took 3,991 s (67 minutes) on the 15-core build machine with
nothing else running. Its summary's verdict was "Every check of the release
passed." Sections 2 to 5 give its figures.

2. Timing
=========

Every seed met every clock with no hold violation. The margin targets are
94.5 MHz for core_clk, 131.25 MHz for tx_clk and 157.5 MHz for the link word
clocks. The figures of the second run are below, in MHz. They equal the
first run's figure for figure, as the netlist and the seeds are the same.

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
third that the team aims for. Routing took 1,785 to 3,448 s a seed.
placement.png is seed 1's placement and hierarchy.tsv its use per
hierarchy.

3. Other Figures
================

The remaining figures of the second run's summary are below.

============================  ===================================================
Check                         Figure
============================  ===================================================
Crossings                     every crossing found and within its bound; bundle
                              acknowledge 0.92 to 1.11 ns of 6.67 ns
Device use, seed 1            53,437 LUT4, 43,983 flip-flops, 122 EBR, 86 I/O
Growth                        validator 6,533 LUT4 (+7.8 %), encoder 975 (+2.7 %)
Pins and clocks               188 items equal to commit f709a6a
Rates                         4.000 to 4.001 M records/s offered per channel,
                              20,000 of 20,000 published; link burst 9.376 to
                              9.377 M/s
Latency                       worst 686.1 ns over the long runs, longest datagram
                              wait 683.9 ns, A/B skew 0.0 ns
Snapshot cycle                2,490.22 us full, 516.10 us empty
W                             capture to pins 24,097.4 ns, W 34,097.4 ns
Seed regression               link 100 of 100 seeds, validator, feed, transmit,
                              management and stage 20 of 20 each, top level 10
                              of 10
Line coverage                 95.9 % (2,898 of 3,022 lines)
Smoke test                    random_small passed, latency 644.1 ns
Four-state run                30 of 30 and 33 of 33 monitors, no unknown value
Bitstream                     seed 1, 1,508,198 bytes
============================  ===================================================

4. Member Runs and Path Skew
============================

The six long runs passed their member runs from the first datagram, after a
join and with each kind of datagram removed from both feeds, and each was
decoded again at eight path skews of B against A, with datagrams removed
from one feed only and one feed of a pair silent for a stretch, and with
datagrams removed from both feeds. Losses on opposite feeds of a pair are no
longer kept apart. No one-feed loss at a skew up to T made an instrument
unknown. The table below is taken from the summary; hold is in entries.

===============  ===========================================  ========  =======  =======  ========  =====
Run              Skews us                                     One-feed  Unknown  Unknown  Worst us  Hold
                                                              losses    up to T  above T
===============  ===========================================  ========  =======  =======  ========  =====
long_random      +5.8 -1.5 +15.1 -11.7 +9.7 -4.7 +16.3 -14.0  840       0        7,723    1,681.4   1,300
long_rate        +2.6 -7.7 +18.3 -17.4 +5.5 -1.1 +19.3 -15.3  962       0        2,560    1,720.0   3,968
long_link_burst  +0.4 -1.6 +10.4 -11.1 +9.3 -6.2 +19.5 -11.1  1,225     0        0        812.7     0
long_worst       +6.7 -3.3 +11.3 -19.7 +2.9 -2.0 +10.1 -15.0  788       0        3,580    1,246.8   4,632
long_restarts    +7.8 -4.1 +14.9 -14.9 +3.9 -3.8 +10.8 -12.5  1,193     0        5,113    1,640.8   3,074
long_full_books  +7.7 -4.5 +12.0 -15.0 +6.3 -5.0 +19.9 -11.2  6,598     0        3,850    5,437.8   8,816
===============  ===========================================  ========  =======  =======  ========  =====

The worst recovery took 5,437.8 us against its bound of 15,359.6 us
(L = 4 for that instrument) and the largest hold was 8,816 entries against
20,642. The decoder now records an unknown interval from the arrival of the
datagram that showed the gap, so the first run's 5,431.5 us is not directly
comparable. No check was waived.

The short set ran in the seed regression, 41 of 41 runs on each of seeds 1
to 10, each decoded at eight skews. Its figures per seed are below.

====  ========  =======  =======  =======  =======  ===========  =====
Seed  One-feed  Gaps     Unknown  Gaps     Unknown  Worst        Hold
      losses    up to T  up to T  above T  above T  recovery us
====  ========  =======  =======  =======  =======  ===========  =====
1     24,824    0        0        191      28,080   1,662.5      1,008
2     26,478    0        0        190      30,476   1,661.8      1,008
3     26,984    0        0        222      33,043   1,662.5      1,008
4     25,180    0        0        203      30,173   1,661.8      1,008
5     26,545    0        0        221      35,362   1,662.5      1,008
6     27,393    0        0        195      29,271   1,662.5      1,008
7     24,809    0        0        190      30,659   1,661.8      1,008
8     26,467    0        0        189      30,364   1,661.8      1,008
9     26,789    0        0        204      31,767   1,662.5      1,008
10    27,023    0        0        200      31,258   1,661.8      1,008
====  ========  =======  =======  =======  =======  ===========  =====

The arbitration held at most 15 datagrams of a pair at once, for at most T
(10 us).

5. Protocol Models
==================

The release ran ``make model`` first, beside the four routers only, with
three threads a check and a limit of 300 s. Its 36 checks passed: 6 models
found no error and 30 variants with a broken rule each gave their
counterexample. The member rule checks are below; the full table is in the
summary, and runs/model/record.rst, section 8.5, has the same checks run
before the release.

=====================================================  ======  ==========  ======
Check                                                  Result  States      Wall s
=====================================================  ======  ==========  ======
link_replay                                            pass    6,676,918   56
validator_pipeline                                     pass    2,829,009   157
link_replay with three faults                          pass    18,681,050  171
feed_recovery, two instruments, one event, two losses  pass    6,186,206   96
feed_recovery, one instrument, two events, no loss     pass    8,950,528   133
feed_recovery released cross-feed window               caught  16,333      0
feed_recovery released join rule                       caught  444,963     3
feed_recovery numbers reused after a flush             caught  4,878,026   60
feed_recovery resync below a snapshot's S skipped      caught  2,929,011   38
feed_recovery snapshots resent after a transmit reset  caught  1,966,368   24
feed_recovery restart recognized by number             caught  2,541       0
feed_recovery twin with no L not behind (F1)           caught  1,111,130   12
feed_recovery held entries kept at a load (F2)         caught  10,512,488  115
feed_recovery every old count allowed (F3)             caught  1,106,487   9
feed_recovery bound from the join (F4)                 caught  2,939,657   35
feed_recovery gap at once beside a down feed           caught  140,931     1
feed_recovery in-time test by L alone (F7)             caught  604,092     6
feed_recovery a copy that asks (F6)                    caught  7,004,254   100
=====================================================  ======  ==========  ======

6. Closed Known Issues
======================

The README known issues below were closed by this release and left the list.

======================================  =============================================
Known issue                             What closed it
======================================  =============================================
A single-feed loss in sparse traffic    the gap waits up to T beside a down feed, and a
became a gap at a skew up to T, and     down feed's datagram that the other feed lost is
the member runs kept losses on          in time while the member expects it (Functional
opposite feeds 2T + 20 us apart         Specification, section 10.2); the second run
                                        decodes with no spacing and no such gap
The first release 1.5 run failed        the second run passed every check
The feed recovery model's rules were    the specification and decoder state every rule
not yet in the specification            the model forced (section 7)
======================================  =============================================

7. Changes Between the Two Runs
===============================

The commits from e7aed74 to 08d2738 change the member rules, the decoder,
its tests, the member runs' rules, the feed recovery model and the release
flow, and no RTL, constraint or floorplan file. The changes are below.

=====================================  =====================================================
Change                                 What it gained
=====================================  =====================================================
gap waits up to T beside a down feed   a feed that lost one datagram after a quiet spell
(Functional Specification, 10.2)       goes down although its path is whole; the other
                                       feed's next single loss no longer becomes a gap at
                                       once (the failures of seeds 4 and 5)
in-time test of a down feed            a down feed's datagram that the other feed has not
                                       delivered is in time while the member still expects
                                       it, also where the other feed lost it; found at once
                                       by decoder tests written from the specification, the
                                       member runs' rules and the feed recovery model (F7)
a copy on an up feed asks for nothing  feed recovery model F6, a join on the later feed's
                                       last datagram before a power reset
twin with no L, join on a restart      feed recovery model F1: a twin with no L, and the
datagram                               twin of a join on a restart datagram, are behind the
                                       restart, so their old datagrams are not applied
behind test as n more than 8 below L   the same signed test as the lost-restart row, closing
                                       the case exactly 2^31 apart (F3)
held entries older than W at a load    feed recovery model F2: entries whose datagrams left
(10.4)                                 the pins before the snapshot's capture are discarded
recovery bound's start (10.6)          F4 and F5: from the first datagram for a join, and
                                       from the datagram after a loss on both feeds; the
                                       decoder records a channel's unknown interval from
                                       that datagram's arrival, not from the gap's
                                       declaration
member runs                            losses on opposite feeds of a pair no longer kept
                                       2T + 20 us apart; every snapshot load checked for
                                       the held entries it discards
release flow                           the model checks run first, beside the four routers
                                       only, and the simulation stages follow them
=====================================  =====================================================

8. First Run
============

The first run, on commit e7aed74, met every clock on all four seeds with
the figures of section 2, and its other figures equalled those of section
3 apart from the member runs and the line coverage of the changed testbench.
Its summary's verdict was

    The release failed for the reasons below.

    - Line Coverage: coverage run core_reset_mark_discard failed: pair 3:
      discard at 566874 ns found (838, 17, True) (closed, copies taken, mark
      owed) and walk mark pending 1; the case places it at (838, 17, True)
      with the mark started
    - Seed Regression: testbench top failed on seeds 2 3 4 5 6 7 8 9 10
    - Protocol Models: model summary build/flow/release/model/summary.txt
      gives no state count for link_replay

Its failures are below.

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
the twin is then declared at once (section 6). The member runs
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
(section 5).

9. Place-and-Route Trials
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

The first release run is the first routing of the second fix, and every seed met
every clock with it.

10. Not Checked
===============

No member capture from a real network card was decoded. The netlist smoke
test ran random_small only, and the placed-reset cases do not run on the gate
netlist. The larger feed recovery run by hand was not repeated on commit
08d2738. The two cases that section 10.4 of the Functional Specification
lists as remaining are driven by no top-level run.
