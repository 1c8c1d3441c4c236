.. ===========================================================================
.. record.rst : shadow-book validator alone, out of context
.. ===========================================================================

==========================================
Shadow-book Validator Out of Context
==========================================

1. Run
======

One validator (``rtl/validator``) was built by ``make pnr-validator`` from the
uncommitted work tree, with yosys 0.69 and nextpnr-ecp5 0.11.1. It was placed
and routed out of context with ``--placer static`` on seeds 1 to 4 side by
side, its clock ``clk`` asked for 120 MHz, a third above the 90 MHz core
clock. Out of context there are no I/O buffers and no global clock network,
so the clock is routed on general routing.

2. Timing
=========

No seed reaches 120 MHz. The best, seed 1, reaches 105.02 MHz, which is
16.7 % above the 90 MHz core clock. The seeds are below.

====  ======  ========  =============  ==========  =======
Seed  Result  Fmax MHz  Slack ns       Hold viol.  Seconds
====  ======  ========  =============  ==========  =======
1     FAIL    105.02    -1.189         0           1631
2     FAIL    100.55    -1.612         0           1263
3     FAIL    101.41    -1.528         0           1564
4     FAIL    98.06     -1.865         0           2205
====  ======  ========  =============  ==========  =======

No hold violation was reported. nextpnr prints no hold margin, so none is
given.

3. Failing Paths
================

The worst path of each seed is below. All of them are dominated by routing,
with eight or nine logic levels.

====  ========  ========  ========  ======  ===============================  ====================================
Seed  Delay ns  Logic ns  Route ns  Levels  Start                            End
====  ========  ========  ========  ======  ===============================  ====================================
1     9.52      2.12      7.40      8       ``events.load`` flop             ``op_q[1]`` reset input (LSR)
2     9.95      1.84      8.11      9       ``stage_row[1]`` flop            ``events.store`` RAM write data
3     9.86      1.84      8.03      9       ``pub_index`` flop               ``events.store`` RAM write data
4     10.20     2.30      7.90      9       ``instrument_q[0]`` flop         ``op_q[1]`` reset input (LSR)
====  ========  ========  ========  ======  ===============================  ====================================

Two kinds of path limit the unit. One goes from the pipeline into the
distributed-RAM event store (``events.store``), and one drives the
synchronous clear of the operation register ``op_q[1]`` through eight levels.
Routing is 78 % to 82 % of each path, so the logic is spread over a large
area. The first route segment out of ``op_q`` alone is over 1 ns on several
seeds. Shortening the logic before ``op_q[1]``'s clear and registering the
event-store write data are the obvious next steps. They belong to the
validator, and the target stays open until they are tried.

4. Utilisation
==============

One validator uses the resources below. The estimate is one third of the
three validators of the requirements (16,500 LUTs and 90 EBRs).

================  ======  =========  ======  ========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  ========
LUT4              11,579  83,640     13.8 %  5,500
Flip-flop         14,609  83,640     17.5 %  -
EBR (DP16KD)      32      208        15.4 %  30
DSP (MULT18X18D)  0       156        0.0 %   0
================  ======  =========  ======  ========

The unit uses 2.1 times its LUT estimate and two EBRs above it. The count is
what the unit needs as written. It is not padded or cut to meet the estimate,
and the difference is listed for the validator.

5. Placement
============

The picture shows seed 1. The validator is placed as one block in the middle
of the die, with its block RAMs (pink) along one EBR row.

.. image:: placement.png

6. Not Checked
==============

The run was made on an uncommitted work tree. The out-of-context clock runs
on general routing, so its skew differs from the image, where the core clock
is on a primary network. Hold margins are not reported by the tool.

7. Later Runs
=============

The run above timed an early version. The validator was then changed step
by step, each step taken from the worst path of the run before it, and run
alone out of context with the same options (``--freq 120 --placer
static``). The table gives each step.

=====  =============================================  ==================  =========================================
Run    Change                                         Fmax MHz (seed)     Worst path
=====  =============================================  ==================  =========================================
v1     first version                                  91.47 (1)           cycle-5 compare, accept, wide fan-out
v2     decision registered alone, tables in           103.57 (1)          issue ready chain
       distributed RAM
v3     tables in 2 EBRs                               105.02 (1)          issue logic, resync publication
v5     flat issue logic, registered publication       109.58 (1)          crossed-book compare to reason
v8     most checks moved into cycle 4                 117.44 (1),         level decode to neighbour pick
                                                      116.01 (2)
v9     level decode moved to cycle 2                  126.87 (1),         price-order compare to accept
                                                      127.08 (3),
                                                      99.51 (2, still
                                                      routing)
final  v9 less unused stage registers                 122.94 (1),         price-order compare to reject
                                                      slack +0.199 ns
=====  =============================================  ==================  =========================================

The final version meets the 120 MHz target on seed 1, the only seed run on
it. Its worst path is 8.13 ns, 2.02 ns of logic and 6.12 ns of routing, from
the 32-bit price compare against the picked neighbour in cycle 5 through the
reason priority to the decision register. It uses 10,700 LUT4, 206 CCU2C,
63 distributed-RAM cells, 14,760 flip-flops and 32 EBRs. The target is met
on one seed only, and v9 shows that another seed can fall to about 100 MHz,
so the margin depends on placement.

After this run the cycle-6 copy of the checked row was removed (1,040
flip-flops), because records issue at least eight cycles apart and the
cycle-5 register can hold the row through the shift. That version passes the
unit test and has not been timed alone.

8. Work-row Version
===================

The full image could not be placed with validators of this size, so the
1,040-bit path was rebuilt around one work register. The side rows are read
through the block RAMs' own output registers, the work row is loaded from
them, shifted in place and written from, and a host write streams its staged
levels into it from distributed RAM. ``make pnr-validator`` was run on the
RTL of commit 5f104de, seeds 1 to 4 side by side, with the options of
section 1.

====  ======  ========  =========  ==========  =======
Seed  Result  Fmax MHz  Slack ns   Hold viol.  Seconds
====  ======  ========  =========  ==========  =======
1     pass    125.72    +0.379     0           606
2     FAIL    118.19    -0.128     0           534
3     pass    132.50    +0.786     0           975
4     pass    130.40    +0.664     0           927
====  ======  ========  =========  ==========  =======

The committed seed and two of the other three pass, so the set meets the
sign-off rule. The worst paths are below.

====  ========  ========  ========  ======  ==========================  ===============================
Seed  Delay ns  Logic ns  Route ns  Levels  Start                       End
====  ========  ========  ========  ======  ==========================  ===============================
1     7.95      4.64      3.31      3       row RAM column 8, DOA13     work row flop
2     8.46      1.48      6.99      6       ``kind_q`` flop             host-write done, clock enable
3     7.55      4.64      2.91      3       row RAM column 5, DOA16     work row flop
4     7.67      2.82      4.85      38      ``below_price_c5`` flop     ``reason_c6`` flop
====  ========  ========  ========  ======  ==========================  ===============================

On three seeds the worst path is the block RAM output through the work row's
source select (three LUT levels), whose 4.64 ns of logic is mostly the
RAM's clock-to-output. Seed 2 misses by 0.128 ns on the host-write control
into a clock enable, almost all routing. The unit now uses the resources
below.

================  ======  =========  ======  ========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  ========
LUT4              5,969   83,640     7.1 %   5,500
Flip-flop         4,788   83,640     5.7 %   -
EBR (DP16KD)      32      208        15.4 %  30
================  ======  =========  ======  ========

The LUT4 figure is nextpnr's count of logic cells (TRELLIS_COMB), which
takes in the carry and distributed-RAM cells, as the section 4 figure does.
Synthesis gives 5,103 LUT4, 209 CCU2C and 63 distributed-RAM cells. The
picture above is now that of seed 1 of this run.

9. Capture Register Version
===========================

The snapshot capture register then moved into the validator, beside its row
RAMs, with a 64-bit read port (commit 0075513). ``make pnr-validator`` was
run again on that RTL with the same options.

====  ======  ========  =========  ==========  =======
Seed  Result  Fmax MHz  Slack ns   Hold viol.  Seconds
====  ======  ========  =========  ==========  =======
1     pass    123.00    +0.203     0           416
2     pass    123.89    +0.261     0           413
3     pass    126.07    +0.401     0           429
4     FAIL    117.80    -0.156     0           454
====  ======  ========  =========  ==========  =======

The committed seed and two of the other three pass, so the set meets the
sign-off rule. On every seed the worst path is a row RAM output through the
work row's source select (8.07 ns to 8.49 ns, three LUT levels, 4.64 ns of
it the RAM's clock-to-output and the LUTs). The capture register adds 2,048
flip-flops and its 32-to-1 read select about 1,700 LUT4, so synthesis gives
6,815 LUT4, 209 CCU2C, 63 distributed-RAM cells and 6,900 flip-flops
(7,681 logic cells placed, seed 1).


10. Staging Register Version
============================

``make pnr-validator`` was run again on the RTL of commits 9a32dd8 and
86dafe9, which give the cycle-4 and cycle-5 compares their own copy of
the record fields and register the host staging lines at the validator,
with the same options. The four seeds ran beside eight full-image runs.

====  ======  ========  =========  ==========  =======
Seed  Result  Fmax MHz  Slack ns   Hold viol.  Seconds
====  ======  ========  =========  ==========  =======
1     pass    123.76    +0.253     0           1126
2     pass    125.27    +0.350     0           755
3     pass    121.07    +0.073     0           606
4     pass    121.62    +0.111     0           879
====  ======  ========  =========  ==========  =======

Every seed meets 120 MHz, so the set meets the sign-off rule with all four
seeds. The worst path of seeds 1, 3 and 4 is still a row RAM output
through the work row's source select (8.08 ns to 8.26 ns, three LUT
levels), and that of seed 2 runs from ``below_price_c5`` through the order
rule to ``accept_c6`` (7.98 ns, eight levels, 6.15 ns of routing). The
unit uses 7,692 logic cells, 7,010 flip-flops and 32 EBRs (seed 1).
