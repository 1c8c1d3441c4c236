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

11. Decision Path Version
=========================

On the routed full image the worst core path of every seed was a
validator's decision, from the picked above-neighbour price
(``above_price_c5``) through the 32-bit order compare, the reason priority
and the outcome to ``accept_c6`` or ``reject_c6``. On seed 4 of commit
26e3b60 it took 10.75 ns, with 13 levels and 8.02 ns of routing (full-image
record, section 16). Out of context it was the worst path of seed 2 in
section 10.

The record's price is now compared with every level of the work row in
cycle 4, beside the level, and cycle 4 registers each rule as a flag of its
own: the two neighbour order results, the action, the absent level, a new
beyond an empty level and each crossed-book candidate with its occupancy.
Cycle 5 forms the outcome from these flags through a few kept nets, so the
decision is four LUTs deep from registers and holds no compare. No cycle of
the pipeline moves. The host-write stream takes each level's occupied flag
from a shifted copy of the staged flags, so the synchronous clear of
``work_top`` comes from one flop (``stream_take``) instead of a 32-to-1
select by ``stream_index``. The work row takes the block RAM output through
one LUT instead of three, because the shifted level is a kept net of its
own.

``make pnr-validator`` was run on three versions with the options of
section 1, each on seeds 1 to 4 side by side beside other work on the
machine. The second and third ran with ``BUILD=build/attempt2`` and
``BUILD=build/attempt3``. The first version (commit 264242b) compared each
level in one carry chain with an equality tree and still took the outcome
from the reason code. Synthesis built the per-level results into a cone up
to six LUTs deep behind the chains, and two seeds failed on the path from
``check_price`` to ``bad_below_c5``. The second (commit 6b3bfa5) gave each
compare its own carry chain, kept the per-level results as nets and
registered every rule flag. Its worst path then started at the 32-bit
``check_price`` register, which drove 35 carry chains. The third (commit
e06e296) feeds the level compares from four copies of the price, one for
each four levels.

The maximum frequency of each version is below, with section 10 (commit
86dafe9) as the starting point. The target is 120 MHz.

=====================  ==========  ==========  ==========  ==========
Version                Seed 1 MHz  Seed 2 MHz  Seed 3 MHz  Seed 4 MHz
=====================  ==========  ==========  ==========  ==========
86dafe9 (section 10)   123.76      125.27      121.07      121.62
264242b                120.15      116.29      116.47      121.64
6b3bfa5                134.52      121.46      131.04      127.05
e06e296                145.69      138.41      132.38      140.71
=====================  ==========  ==========  ==========  ==========

Every seed of e06e296 passes, with 0.779 to 1.469 ns of slack, and its
worst seed is 10.3 % above the target. No hold violation was reported on
any run. Each seed of e06e296 took 424 to 616 seconds. The worst paths
before and after are below. The level count of nextpnr counts every carry
cell of a chain.

=======  =======  ============  ========  ======  ======================  ==================
Version  Seeds    Delay ns      Route ns  Levels  Start                   End
=======  =======  ============  ========  ======  ======================  ==================
86dafe9  1, 3, 4  8.08 to 8.26  not kept  3       row RAM output          work row flop
86dafe9  2        7.98          6.15      8       ``below_price_c5``      ``accept_c6``
264242b  1        8.32          3.68      3       row RAM column 23       work row flop
264242b  2        8.60          6.94      7       ``check_price``         ``bad_below_c5``
6b3bfa5  2        8.23          5.65      35      ``check_price``         ``bad_above_c5``
e06e296  1        6.86          4.28      34      ``level_price[3]``      ``bad_above_c5``
e06e296  3        7.55          5.66      16      ``work_level``          ``bad_above_c5``
=======  =======  ============  ========  ======  ======================  ==================

The lines below are from the nextpnr log of seed 3 of e06e296, the worst
seed.

::

   Info: Max frequency for clock 'clk': 132.38 MHz (PASS at 120.00 MHz)
   Info:   clk-to-q  0.40  0.40 Source work_level_TRELLIS_FF_Q_206.Q
   Info:      setup  0.00  7.55 Source bad_above_c5_TRELLIS_FF_Q.DI
   Info: 1.90 ns logic, 5.66 ns routing

The worst path of every seed of e06e296 is now the cycle-4 compare, from
a work-row price or a price copy through its carry chain and the OR of the
16 level results to ``bad_above_c5``. No seed's worst path is the decision,
the block RAM output or the host-write stream. The unit uses 8,109 logic cells, 7,205 flip-flops and 32 EBRs
(seed 1), against 7,692 logic cells and 7,010 flip-flops in section 10.
Synthesis gives 6,055 LUT4 and 737 CCU2C, against 6,826 and 209: the two
chains of each level cost more than the two 33-bit neighbour picks that
they replace.

The full image was not placed and routed again, so the 10.75 ns decision
path and the 10.43 ns host-write stream path of the routed full image
(seed 1 of commit 8d47e67) have not been measured after the change. The
kept nets and the four price copies depend on synthesis honouring the
``keep`` attribute and not merging registers with different load enables,
which holds for yosys 0.69. The cycle-4 compare is now the validator's
limit, with its carry chains spread over the work row.
