.. ===========================================================================
.. record.rst : flow checks seen to fail on bad inputs
.. ===========================================================================

=====================================
Flow Checks on Good and Bad Inputs
=====================================

1. Run
======

The report and crossing checks of the flow were run on a real place and route
of one unit, and then on the same run with a planted fault. The unit is the
feed pair (``feed_pair``, packer, buffer, reader and both MACs) out of context,
synthesized from the work tree with the fabric stand-in for ODDRX1F that the
transmit testbench keeps for such runs. The commands are below, with
yosys 0.69 and nextpnr-ecp5 0.11.1.

.. code-block:: sh

   yosys -p "read_slang -DSYNTHESIS tb/tx/ooc_oddr.sv <files of tb/tx/files.f>; \
             synth_ecp5 -top feed_pair -nowidelut -json feed_pair.json"
   env "OOC_CLOCKS=core_clk=90 tx_clk=125" flow/pnr_run.sh <dir> --85k \
       --package CABGA756 --speed 8 --placer static --seed 1 --out-of-context \
       --pre-pack flow/ooc_clocks.py --json feed_pair.json

The unit is not an image, so no pin constraint and no sign-off rule apply.
It was chosen because it is the smallest part of the design that has two
clocks and the descriptor, retire, counter and flush crossings.

2. Good Run
===========

nextpnr exited with status 0 after 43 s. The timing excerpt reported both
clocks as below.

========  ==========  ========  ========  ======
Clock     Target MHz  Fmax MHz  Slack ns  Result
========  ==========  ========  ========  ======
core_clk  90.00       129.87    +3.411    pass
tx_clk    125.00      179.50    +2.429    pass
========  ==========  ========  ========  ======

The log has no hold violation. nextpnr-ecp5 0.11.1 prints hold only when it is
violated (``N Hold/min time violations (showing 10 worst paths)`` followed by
one ``Hold/min time violation for clock`` error per path), and it writes no
hold figure into its JSON report. The excerpt therefore states that no
violation was found and that the hold margin is not reported.

The crossing check was run with the endpoint map of the image, its
``pair[n].feed.`` prefixes removed because the unit is the top level here.
Its rows for the feed pair are below. The link, management and monitor rows
were not found, as expected of this unit, so the check failed as a whole.

=====================  ===================  =========  ========  ========  ======
Clocks                 Data                 Endpoints  Worst ns  Bound ns  Result
=====================  ===================  =========  ========  ========  ======
core_clk -> tx_clk     descriptors          4          0.94      8.00      pass
tx_clk -> core_clk     retired descriptors  4          1.11      8.00      pass
tx_clk -> core_clk     frame counters       97         1.12      22.20     pass
core_clk -> tx_clk     port enable, flush   1          0.93      8.00      pass
=====================  ===================  =========  ========  ========  ======

It also found two crossings that the crossing table of the clock plan does
not list. They are a real gap in the table, not a fault of the unit.

.. code-block:: text

   - unlisted crossing tx_clk -> core_clk at packer.flush_synchronizer.meta_TRELLIS_FF_Q.M (0.91 ns)
   - unlisted crossing core_clk -> tx_clk at counters.request_synchronizer.meta_TRELLIS_FF_Q.M (0.79 ns)

3. Planted Faults
=================

Each fault below was planted in a copy of an input, and the check that must
catch it failed.

==========================================  ===============================  =====================================
Fault                                       Check                            Result
==========================================  ===============================  =====================================
transmit clock constrained as ``tx_clock``  timing_report.py                 failed, exit status 1
descriptor bound lowered to 0.5 ns          crossing_check.py                failed, descriptors 0.94 ns > 0.50 ns
==========================================  ===============================  =====================================

With the misspelt clock, nextpnr itself exited with status 0 and timed the
transmit clock at its 12 MHz default, as its log shows.

.. code-block:: text

   Warning: net 'tx_clock' does not exist in design, ignoring clock constraint
   Info: Max frequency for clock   'tx_clk': 179.50 MHz (PASS at 12.00 MHz)

The timing excerpt of that run ended as follows.

.. code-block:: text

   - constraint names no net: Warning: net 'tx_clock' does not exist in design, ignoring clock constraint
   - FREQUENCY on tx_clock was not applied
   - clock tx_clk is unconstrained

The typed-in cases of ``tests/cases/flow`` plant the other faults: a missed
Fmax, a hold violation, an unconstrained clock, a missing net, an allow-fail
log offered for sign-off, a missing report section, an unparsed log line, a
cut-off log, an unrecognised unit, a crossing above its bound, a crossing not
found, an unparsed bound, a report without net timings and a table row
without an endpoint pattern. ``tests/test_flow_scripts.py`` ran 29 tests, all
passed, and each bad case was seen to give exit status 1 with its message.

4. Frozen Pins and Clocks
=========================

``scripts/check_frozen.py`` compares the LPF statements, the device options
and every EHXPLLL and CLKDIVF instance of the RTL (attributes, parameters
and connections) with those of commit f709a6a, read through git. The release
runs it before any other stage. On the work tree after commit c16898f it
compared 188 items, with the clock instances core_pll, tx_pll and the link
word divider, and found no difference. A copy of the tree with the core
PLL's reference moved from pin B3 to C3 failed, as below.

.. code-block:: text

   LPF statement removed or changed: LOCATE COMP "osc_125m_left" SITE "B3" ;
   LPF statement added or changed: LOCATE COMP "osc_125m_left" SITE "C3" ;
   frozen pins and clocks: FAIL

``tests/test_check_frozen.py`` plants a changed pin, a changed clock
frequency, a changed PLL feedback divider, a changed speed grade and a
missing LPF, and each gives exit status 1. ``tests/test_unit_growth.py``
plants a validator 10 % and one LUT4 above its baseline, an encoder with an
added EBR, a missing unit and an unparsed line in the growth comparison, and
each fails.

5. Not Checked
==============

No hold violation has been produced by a real run, so the hold parser has
only been tried on the typed-in case, which follows the format of the
nextpnr 0.11.1 source. The endpoint map was tried on this unit only. Its link,
management and monitor patterns wait for an image run.
