.. ===========================================================================
.. reproductions.rst : release 1.3 restart faults, reproduced and closed
.. ===========================================================================

==================================
Release 1.4 Reproductions
==================================

1. Release 1.3 Reproductions
============================

1.1 Builds and decodes
----------------------

Every run below is seed 1 of the short-set cases in tests/cases of this
tree. The new RTL is that of this change, built and run into
build/tb_top14 with ``run_cases.py --set short``, where all five runs
below passed the runner.

The release 1.3 RTL (``git show dc519a3:rtl``, unchanged in commit
ed890a5) and its simulation primitives were built with this tree's
top-level testbench, less its walk hold line, which that RTL lacks. The
release 1.3 member module and the mdp package beside it come from the same
commit. The commands were as below.

::

  mkdir -p build/repro14/src13/tb/top build/repro14/old
  git archive dc519a3 rtl sim | tar x -C build/repro14/src13
  git archive dc519a3 mdp templates | tar x -C build/repro14/old
  cp tb/top/Makefile tb/top/*.sv build/repro14/src13/tb/top/
  # the hold_log block of tb_top.sv deleted from the copy
  make -C build/repro14/src13/tb/top build-full build-pass \
    BUILD=$(pwd)/build/repro14/rtl13 JOBS=6
  cd tb/top && python3 run_cases.py --build ../../build/repro14/rtl13 \
    --jobs 6 --run restart_within_copy_window \
    --run lowered_resync_after_snapshot --run late_join_lowered_resync \
    --run tx_reset_snapshots_queued --run core_reset_snapshot_mark

The runner fails all five release 1.3 runs on the first datagram of every
pair (no restart copies after power-up), as expected. The member runs were
then made with the commands below (RUNS stands for the five ``--run``
options and OLD for build/repro14/old/mdp/member.py).

::

  python3 tb/top/member_runs.py --build build/tb_top14 --jobs 5 RUNS
  python3 tb/top/member_runs.py --build build/tb_top14 --jobs 5 RUNS \
    --decoder-module OLD
  python3 -c "import sys; sys.path.insert(0, 'tb/top'); import member_runs; \
    member_runs.POWER_ON = 'core_reset'; sys.exit(member_runs.main())" \
    --build build/repro14/rtl13 --jobs 5 RUNS [--decoder-module OLD]

Each was given ``--out`` and ``--rst`` under build/repro14/out. The third
form makes the expected datagrams start with one restart datagram after
power-up, as release 1.3 sends. Without it every release 1.3 capture stops
at "A0: packet 1 at 13920 ns is not the case's datagram 1" and nothing is
decoded. Three further decodes, each a short script outside the tree that
calls the same Plan and Decode classes, are named where they are used.

1.2 Results
-----------

The table below gives each case with the finding of the Design Review,
section 10, that it stands for, the release 1.3 outcome with its decisive
line, and the outcome on the new RTL and new member.

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 26

   * - Case
     - Finding
     - Release 1.3 outcome
     - New outcome
   * - restart_within_copy_window, restart removed from A1 and B1
       (near_restart)
     - restart inside the copy window (numbering of P1)
     - FAIL on release 1.3 captures with the release 1.3 member, and
       equally with the new member. "pair 1 packet 1 at 723208 ns (A), not
       taken before, is a copy by the table of the specification
       (expected 6), after the removed restart (6,)", then "channel 1
       instrument 0 good at sequence 0 at 723208 ns ... with a book that
       the pair has not published since its last restart (datagram 6)",
       1,239 failures in that decode, no check waived
     - PASS. Packet 23 with 22 expected, verdict gap, and packet 27 with
       26 expected, gap. Waived 0, 1,358 books compared
   * - lowered_resync_after_snapshot
     - P3 (batch below a snapshot's S skipped)
     - FAIL with the release 1.3 member. Release 1.3 captures, snapshot
       removal: "channel 0 instrument 40 good at sequence 10 at 1637832 ns
       (update) with a book that the engine never had at that sequence"
       (9 lines, sequences 10 to 18). New captures, join
       decode: the same at 1643192 ns
     - PASS in all 8 decodes, on the new captures and on the release 1.3
       captures
   * - late_join_lowered_resync, joined at the case's late_join record
     - P3 (held updates before a lowered resync)
     - No check failed. Instrument 1/7 stays unknown from the join at
       581720 ns to the end of the capture at 1170550 ns with one one-step
       break (hold 70, bound 20562). The capture ends 588.8 us after the
       join, inside the bound of 5140.4 us. With losses the release 1.3
       member also fails: "channel 1 instrument 7 good at sequence 43 at
       708168 ns (update) with a book that the engine never had at that
       sequence" (last-record and start-of-day removals)
     - PASS. Instrument 1/7 good by its resync at 597064 ns, 15.3 us after
       the join, hold 48, nothing unknown at the end
   * - tx_reset_snapshots_queued
     - P2
     - Runner FAIL: "A3: snapshot of channel 0 instrument 217 left 55892.3
       ns after its capture, above 30793.9 ns" and "the held transmit
       reset discarded no snapshot datagram". 11 frames of A3 exceed the
       bound, and in 5 of 7 decodes (both members) all 11 are loaded by
       the member, for example 0/207 captured at 664492 ns and loaded at
       719648 ns. No member check fails, because the case changes none of
       those instruments after its capture
     - PASS. 8 datagrams of pair 3 discarded, capture-to-pins at most
       11855.5 ns, no late frame and no late load, member runs pass
   * - core_reset_snapshot_mark
     - P5
     - Release 1.3 member on the new captures: every decode from power-up
       stops with "DecodeError: InstrumentStatus entry on the snapshot
       pair" at the restart mark under packet 1. Joined at 16536 ns,
       after those marks, the only restart mark left is that of the core
       reset (625544 ns, packet 925), and the decode stops with the same
       error. Release 1.3 captures: mark under packet 0 after 909, "7
       retired unsent between them"
     - PASS in all 12 decodes, the removed mark followed by packet 926
       with 918 expected, verdict gap. Joined at 16536 ns, PASS

1.3 Notes
---------

The copy-window restart fails with the new member too on release 1.3
captures, because the fault lies in the numbering. The member cannot tell a
restart under packet 1 from a copy once the restart datagram is lost.

The late-join decode of late_join_lowered_resync shows the mechanism of P3
(one break, the instrument never recovers) but no failure, because the run
ends long before the bound of two cycles and W. The member runs as
committed do not join at the case's late_join record. They join at a
datagram drawn from the seed, and that join on this case did not reach the
held updates. The late-join decode was first made by a script that sets
every pair's join to the first capture of the channel 1 datagram holding
that record. The member runs now make that decode themselves (commit
59d9226), as the way late_join. The case was not changed.

tx_reset_snapshots_queued shows late snapshots loaded but no wrong book,
because the snapshots that the stall delays are of instruments whose books
do not change between capture and load. Only the runner's capture-to-pins
check fails on release 1.3. The late loads were listed by a script that
compares each snapshot recovery with its capture line.

The wrong books of P2 and P3 are also shown on the release 1.3 member by
the decoder unit tests of tests/test_member_restart.py, which build the
review's datagrams by hand. Run against a copy of the mdp package with the
release 1.3 member.py and decoder.py (PYTHONPATH set to that copy), 35 of
its 67 tests fail. Among them
test_snapshot_older_than_a_lowered_resync_is_not_applied (the old snapshot
of P2, at W - 1 and at W + 74 us after the resync, is applied and the
book differs), test_lowered_resync_after_a_loaded_snapshot (the batch at 50
is skipped and the book stays at S = 100) and
test_late_joiner_held_updates_before_a_lowered_resync (instrument 7 stays
unknown after the batch at 40, with every later snapshot at 42 breaking on
held update 51). All 67 pass on the new member.
