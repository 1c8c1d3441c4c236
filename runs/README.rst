.. ===========================================================================
.. README.rst : layout of the place-and-route run records
.. ===========================================================================

===========
Run Records
===========

1. Records
==========

Every place-and-route run that decided something has a folder here, named
after what was run and never after a date (``validator-ooc``,
``pass-through-image``, ``full-image-trial``). A run that failed keeps its
folder, and the run that followed its fix gets a folder of its own. The
folder holds only the files below. Logs, netlists, textual configurations
and bitstreams stay in ``build/flow`` and are never committed.

===============  =============================================================
File             Content
===============  =============================================================
record.rst       the record, written as described in section 2
placement.png    the placement of the committed seed, below 200 KB
hierarchy.tsv    release records only: use per hierarchy of the committed
                 seed, written by scripts/hierarchy_report.py
===============  =============================================================

2. Record Contents
==================

A record is a short document in the form of the other documents. It contains
the items below, in this order.

====  ========================================================================
Item  Content
====  ========================================================================
1     The make target, the commit or work tree it was run on, the seeds and
      the tool versions (yosys, nextpnr-ecp5).
2     Fmax and slack of every clock against its constraint, per seed, with
      the hold result as nextpnr reported it.
3     LUT4 and EBR use against the estimates of the requirements, per unit
      where the run contains the whole image.
4     The placement picture, with one sentence on where the units landed.
5     Every failing path, with its start and end points, its logic and route
      share and its cause.
6     A few paragraphs on the cause and the fix, with some lines quoted from
      the reports.
7     A before-and-after table when the run follows a fix.
8     What failed, what was skipped and what was not checked, each with its
      reason.
====  ========================================================================

Items 2, 3 and 5 are copied from the excerpts that ``scripts/timing_report.py``
and ``scripts/crossing_check.py`` write next to each run in ``build/flow``, so
that no figure is typed twice. A figure in any other document names the
record that holds it.

3. Flow Outputs
===============

The make targets of ``flow/release.mk`` leave each run in
``build/flow/<run>/seed<n>/``. Every stage runs again only when the content of
its inputs or the version of one of its tools changes, which
``flow/stage.py`` decides from a hash of the inputs, the command line and
the versions that the stage names. The files of one seed are below.

==============  ==============================================================
File            Content
==============  ==============================================================
pnr.log         nextpnr-ecp5 log
report.json     nextpnr report with the detailed net timings
nextpnr.status  exit status and run time of nextpnr
placement.tsv   placed cells (x, y, z, type, name), written inside nextpnr
placement.png   placement picture drawn from placement.tsv
timing.rst      excerpt of timing_report.py
mdp.config      textual configuration, for ecppack (images only)
==============  ==============================================================

Each seed set also leaves ``seeds.rst`` (one line per seed and the verdict of
the sign-off rule) and, for an image, ``crossings.rst``.

4. Sign-off Rule
================

A seed set passes when the committed seed (1) and at least one of seeds 2 to
4 meet every clock with no hold violation, no unconstrained clock and no
FREQUENCY constraint on a missing net. All four seeds are reported whatever
their result. No sign-off run uses ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. The full-size trial (``make pnr-full``) is the
one run that uses ``--timing-allow-fail``, and its report states that it is
not a sign-off run.

A release also needs margin on every seed. Each clock must run at least
5 % above its constrained frequency on all four seeds, which is 94.5 MHz
for core_clk, 131.25 MHz for tx_clk and mgmt_rx_clk and 157.5 MHz for the
link word clocks, and the release summary fails on any seed short of it.

nextpnr-ecp5 0.11.1 checks hold after routing on paths within one clock or
between related clocks, and prints only the violations. A run without a hold
violation therefore has no hold figure, and the records say that the hold
margin is not reported rather than give one.

5. Release
==========

``make release`` builds every release figure from a clean checkout in one
command, and refuses to start when the work tree differs from its commit. It
runs the stages below side by side in one make with eight job slots, and
each stage is redone only when the content of its inputs changes. A seed
that fails timing does not stop the others, because the sign-off rule of
section 4 decides on the set.

=======================  ====================================================
Stage                    Action
=======================  ====================================================
flow-release-seed<n>     synthesis of the full image, then nextpnr on seed
                         <n> with flow/floorplan.py, placement picture and
                         timing excerpt
flow-release-long        ``make -C tb/top long``, the full-length runs
flow-release-coverage    ``make -C tb/top coverage``, the short set on both
                         images with line coverage
flow-release-smoke       gate netlist of the full image and its smoke case
flow-release-four-state  Icarus four-state run of both images
flow-release-summary     seed summary, crossing check and ecppack of the
                         committed seed, per-hierarchy use and the summary
=======================  ====================================================

The long, coverage and smoke stages delete their build folders before they
run, because the testbench makefiles decide by date. ``RELEASE_JOBS``
(default 4) sets the simulator and compile jobs of each of them, so the
release uses about 14 processors while the four seeds run.

The summary is ``build/flow/release/summary.rst``. It holds the commit, the
Fmax and slack of every clock on every seed, the hold result, the crossing
table, device use and use per hierarchy against the estimates, the rates,
latency and A/B skew of the long runs, line coverage, and the smoke,
four-state and pack results. A missing file, section or figure is written
into the summary as missing and fails the release, as does a rate below its
bound, a latency above 1 us, an A/B skew above 16 ns or line coverage below
90 %. The other files are below.

===================================  ========================================
File in build/flow/release           Content
===================================  ========================================
summary.rst                          the release summary
hierarchy.rst, hierarchy.tsv         LUT4, flip-flops and EBRs per hierarchy
                                     on the committed seed
long/long.rst                        figures of the long runs
coverage/coverage.rst                line coverage per RTL folder
smoke.log, four_state.log            output of the two netlist checks
<stage>.stamp                        hash of the inputs, the command and
                                     the tool versions of each stage
===================================  ========================================

``hierarchy.tsv`` of a release, committed with its record, is the baseline
of the next one. With ``HIERARCHY_BASELINE=<file>`` the release fails when a
validator, encoder or packer uses more than a tenth more LUT4 or EBRs than
in that file. No baseline is committed yet, so the release runs without the
growth check until one is.

The stages outside place and route were timed on the RTL of commit 26e3b60,
one or two at a time with at most three jobs each. The machine was idle for
the first three rows and shared with four place-and-route runs and their
synthesis for the others, which slows every stage. The release runs them
with four jobs beside the seeds.

==================================  ==========  ==================================
Stage                               Wall time   Command
==================================  ==========  ==================================
tb/top build, full image            1 min 3 s   ``make -C tb/top build-full``
tb/top build, pass-through image    39 s        ``make -C tb/top build-pass``
long runs, images built             4 min 31 s  ``make -C tb/top long``
coverage, builds and 29 runs        7 min 25 s  ``make -C tb/top coverage``
synthesis and gate netlist, full    8 min 32 s  ``make flow-netlist-full``
four-state run, both images         1 min 12 s  ``make flow-release-four-state``
netlist smoke test, build and run   63 min      ``make flow-release-smoke``
==================================  ==========  ==================================

The longest long run (long_random, 216 s) and the coverage builds set the
length of those two stages. The smoke stage is the longest. Its Verilator
build of the gate netlist took 59 minutes with three jobs on the loaded
machine (14 to 16 minutes with four jobs in tb/netlist/README.rst), and its
case (random_small, 635.8 us simulated, latency 590.0 ns over 52 samples,
A/B skew 0 ns) took 250 s. It follows synthesis and runs beside the seeds,
which took 58 to 129 minutes each in runs/full-image, so a release takes
about as long as synthesis, the slowest seed and the summary together, and
longer only if the smoke build outlasts every seed.
