.. ===========================================================================
.. record.rst : unit and top-level testbenches over many seeds
.. ===========================================================================

===============
Seed Regression
===============

1. Runs
=======

``make regress`` runs ``scripts/regress.py``. It copies rtl, sim, tb, mdp,
tests, templates, scripts and flow into build/regress/tree, builds each
testbench image once from that copy, and runs it once per seed with
``+verilator+seed+N``, one simulator per process. The top-level short set is
run one case per process through ``tb/top/run_cases.py --seed N``, and the
member decodes of ``tb/top/member_runs.py --seed N`` then read the captures
of the seed's full-image runs, as ``make -C tb/top test`` does. A seed
passes only when every run of it exits with status 0 and prints its result
line, so a failed build, a crash, a missing result line or a time-out (600 s
for a unit seed, 1,200 s for a top-level case) fails it. The verdicts are
written to build/regress/summary.json, which the release summary reads, and
to build/regress/summary.rst. The per-seed logs stay beside them.

The default seeds are 1 to 100 for the link unit testbench, 1 to 20 for the
validator, feed, transmit, management and stage testbenches, and 1 to 10 for
the top-level short set. The release runs the same command as a stage of its
own (``flow-release-regress``), beside the four place-and-route seeds.

The runs below were made with Verilator 5.046 and Python 3.11.7 on the
15-core build machine, each with 10 processes. The work tree was that of
commit 6e62419 with the changes of the team in progress, copied at the
start of each run.

===  =========================================  ==================================  =========
Run  Tree                                       Seeds                               Wall time
===  =========================================  ==================================  =========
1    commit 6e62419 (release 1.2 RTL)           link 1 to 200, units 1 to 40        2.2 min
2    commit 6e62419, top-level short set only   1 to 10                             6 min
3    work tree, crossing fix in progress        link 1 to 40, units 1 to 10         1.1 min
4    work tree, crossing fix in progress        link 1 to 40, units and top 1 to    6.0 min
                                                10
5    work tree with the crossing fix            defaults                            6.4 min
6    work tree with the crossing fix            link 11 to 300, units 11 to 100,    16.2 min
                                                top 11 to 40
7    work tree with both fixes, beside four     defaults                            6.2 min
     nextpnr-ecp5 runs
8    work tree with both fixes, feed only       1 to 100                            0.8 min
9    work tree with both fixes, release stage   defaults, with the member decodes   6.6 min
     (``make flow-release-regress``)
10   commit dc519a3, clean clone, in the        defaults, with the member decodes   7.4 min
     release 1.3 run
===  =========================================  ==================================  =========

Runs 1 to 3 were made before ``run_cases.py`` took a seed, so run 3 has no
top-level result, and runs 1 to 8 decoded no member captures. In run 2 each
image was called through a wrapper that added ``+verilator+seed+N``, so the
simulator seed changed and the link clocks did not. Run 9 passed every
seed, and a second call of the stage reported it up to date. Run 10, the
stage of the release 1.3 run beside its four place-and-route seeds, passed
every seed (Release 1.3 Run Record, section 8).

2. Results
==========

The failures of every run, with their cause and fix, are below.

=========  ============  ===============================  ===========================================
Testbench  Seeds         Failure                          Cause and fix
=========  ============  ===============================  ===========================================
link       9 (run 1)     crossing_counts_every_cycle:     Design fault. The read count moved two steps
                         read count 64, write side saw    with the word clock stopped, and the late-bit
                         65                               model mixed the two Gray codes at the first
                                                          edge after the restart, as a runt edge can.
                                                          The word side now takes a new read count only
                                                          when two successive samples agree
                                                          (link_frame.sv), and the model mixes every
                                                          changed bit at the first edge after a stop
                                                          (link_sync.sv, cdc_skew.sv).
link       82 (run 1),   rejoin_marker_in_flight: fewer   Testbench fault. The test required four of
           24 (run 3)    than four runs had the old       its twelve timeout trials to have the old
                         marker on the link at the load   marker on the link at the load, which the
                                                          random lane delays reached on most seeds
                                                          only (3 of 12 on seed 82, exactly 4 on 5 of
                                                          200 seeds). The test now runs 21 trials, and
                                                          8 to 16 of them reach the case on seeds 1 to
                                                          100 (run 7).
feed       68, 71, 82    snapshot skip: 28 entries        Testbench fault. The first channel-reset
           (run 6)       skipped by the channel resets    pulse is sent while the channel's third
                         (bound 24)                       request waits. The pulse drops that request
                                                          untaken, so the walk's next request is the
                                                          third again, and with request gaps the pulse
                                                          was sent three times (cycles 60,923, 60,940
                                                          and 60,957 on seed 68). tb_feed.sv now sends
                                                          it once.
top        1 (run 4)     lane_slip: NameError in          Harness fault. run_cases.py was being saved
                         run_cases.py                     when the case started. Every run now reads
                                                          one copy of the tree taken at the start.
=========  ============  ===============================  ===========================================

No other seed failed. The top-level short set passed on seeds 1 to 10 (run
7) and 11 to 40 (run 6), the link unit testbench on seeds 1 to 300 (runs 6
and 7), and the validator, transmit, management and stage testbenches on
seeds 1 to 100 (runs 6 and 7).

The old RTL of link_frame.sv with the new late-bit model in link_sync.sv
fails the link unit test of run 6 in read_count_mixed_after_stop on each of
seeds 1 to 40, and on seed 30 also in crossing_counts_every_cycle.

The seed 15 failure of marker_lost_timeout was on the release 1.1 testbench.
The release 1.2 testbench passes seed 15, so it was not reproduced by these
runs. It was reproduced on the release 1.1 testbench and RTL (commit 5a72cc6)
and is a testbench fault, a lane slip of four bit times where three are
allowed; the cause and the fix are in tb/link/README.rst.

The verdicts of the same seeds before and after the two testbench fixes are
below.

=========================================  ===================  ===================
Seeds                                      Before               After
=========================================  ===================  ===================
feed 68, 71 and 82, ``+chan_reset=2``      28 entries skipped,  passed
                                           failed
feed 1 to 100                              97 passed (runs 5    100 passed (run 8)
                                           and 6)
link 1 to 100                              98 passed (run 1)    100 passed (run 7)
=========================================  ===================  ===================

The feed unit test's 34 planted faults are all caught with the fixed
testbench (``make -C tb/feed plants``).

3. Wall Time
============

Run 7 took 6 minutes 12 seconds of wall time and 51 minutes of user time
(588 jobs) beside four nextpnr-ecp5 runs of the full image, which took
about seven cores, while other simulations of the team also ran. The
top-level short set takes 2,443 of the 2,912 CPU seconds of the runs, and
each of the eight images builds in 10 to 40 seconds. The regression
therefore fits beside the release's place and route, well inside 40
minutes. The effect of the regression on the nextpnr runs was not
measured.

4. Limits
=========

The seed changes nothing in some runs, which the distinct-log column of
summary.rst shows.

* Up to release 1.3 the stage and management testbenches drew nothing at
  random and their logs were the same on every seed. They now draw their
  timing from the seed (section 5).
* 33 of the 66 feed runs, the encoder and pass-through runs without stalls,
  draw nothing at random, and each has a stalled twin that the seed drives.

The regression runs outside CI, and CI runs every testbench on seed 1. The
transmit testbench and the feed runs that named no seed used to take a new
seed from the system at every run, and now take seed 1.

5. Management and Stage Draws
=============================

The management and stage testbenches now draw their timing from the seed,
and the first two limits of section 4 no longer hold. Seed 1 keeps the
fixed timing of CI. Every other seed draws, in the management testbench,
the receive clock's offset (-100 to +100 ppm) and phase, the core_clk and
tx_clk phases, the receive data delay and the gaps before request frames,
and in the stage testbench the clock phases, the management receive clock's
offset, the point and length of each tx_clk stop and the requester's gaps,
edges and holds. The tables are in the two testbenches' READMEs.

The receive read count agreement of the management receiver had no planted
row. ``tb/mgmt/plants.txt`` now holds read_count_any, which makes the
agreement always take the new sample, and ``make -C tb/mgmt plants`` fails
unless rx_read_count_after_stop fails with it on seeds 1, 2 and 3. That test
gained 16 drawn stops, in which the late-bit model alone decides the first
sample after the restart, beside its forced stop.

.. code-block:: text

   caught   read_count_any, seed 1: error at 4794601 ps: receive side saw 1 slots read more than the core
   0 planted faults missed

The runs below were made with ``scripts/regress.py --only mgmt`` and
``--only stages``, seeds 1 to 20, on the work tree of commit ed890a5 with
the changes of the team in progress. Neither is a complete regression.

=========  ===================================  =====================  =====================
Testbench  Figure                               Before                 After
=========  ===================================  =====================  =====================
mgmt       seeds passed                         20 of 20 (runs 6, 7)   20 of 20
mgmt       distinct logs                        1 on seeds 1 to 3      20 of 20
stages     seeds passed                         20 of 20 (runs 6, 7)   20 of 20
stages     distinct logs                        1 on seeds 1 to 3      20 of 20
mgmt       read_count_any caught                no row                 seeds 1, 2 and 3 by
                                                                       the forced stop, 1 to
                                                                       20 by the drawn stops
=========  ===================================  =====================  =====================

The before column of the distinct logs comes from the testbenches of commit
ed890a5 run on seeds 1 to 3 alone, whose logs were equal byte for byte once
the simulator's time and CPU lines were removed. No seed failed, so no
failure was reproduced. The stage testbench's
management receive clock, written as a half period of 3,999.68 ps, ran at
0 ppm because a 1 ps precision rounds it to 4 ns. It is now accumulated in
real time. Not run: the complete ``make regress``, the top-level short set
with these testbenches, and any seed above 20.

A complete ``make regress`` on the work tree of commit 6d0369d with these
testbenches and the seven new top-level short runs passed every seed: link
100 of 100, validator, feed, transmit, management and stage 20 of 20 each,
and top-level short set 10 of 10, in 11.5 minutes with ten processes.
