.. ===========================================================================
.. record.rst : pass-through image, first place and route
.. ===========================================================================

=============================
Pass-through Image, First Run
=============================

1. Run
======

The pass-through image (``mdp_top`` with ``PASS_THROUGH=1``) was built by
``make pnr-pass`` from the uncommitted work tree, with yosys 0.69 and
nextpnr-ecp5 0.11.1, on seeds 1 (committed) to 4 side by side. It has every
port, both PLLs, the three link receivers, the eight MACs and the management
port, with the real constraint file. No allow-fail or allow-unconstrained
option was given. The sign-off rule was not met, so ecppack did not run.

2. Packing Failure Before the Fix
=================================

The first attempt, on the same options, stopped in the packer after 3 s.

.. code-block:: text

   Info: Promoted 'link0.edge_clk' to bank 7 ECLK0.
   Info: Promoted 'link1.edge_clk' to bank 6 ECLK0.
   ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

Both left links had taken edge clock 0, so CLKDIV_L1 had no path, as the
clock plan predicts for a link 1 without the edge-clock bridge. The link
receiver then gained the ECLKBRIDGECS of link 1, and the packer placed link 1
on bank 6 ECLK1 with one of the two bridges in use.

The table compares the two attempts.

====================  ================================  =============================
Item                  Before                            After
====================  ================================  =============================
link 1 edge clock     bank 6 ECLK0                      bank 6 ECLK1, through bridge
packing               failed                            passed
routing               not reached                       passed on all four seeds
core_clk Fmax         not reached                       41.26 MHz (seed 1)
====================  ================================  =============================

The first attempt was synthesized with the slang option
``--allow-use-before-declare``, because two management files then used
signals before declaring them. The run after the fix was synthesized without
it.

3. Timing
=========

Every clock but the core clock meets its target on seed 1, as below.

==============  ==========  ========  ========  ======
Clock           Target MHz  Fmax MHz  Slack ns  Result
==============  ==========  ========  ========  ======
core_clk        90.00       41.26     -13.123   FAIL
link0_word_clk  150.01      181.55    +1.158    pass
link1_word_clk  150.01      176.55    +1.002    pass
link2_word_clk  150.01      206.83    +1.831    pass
tx_clk          125.00      143.70    +1.041    pass
mgmt_rx_clk     125.00      183.99    +2.565    pass
==============  ==========  ========  ========  ======

The four seeds agree, as the seed table shows. No hold violation was
reported on any seed. nextpnr prints no hold margin, so none is given.

====  ======  ===================  ==========  =======
Seed  Result  Worst slack          Hold viol.  Seconds
====  ======  ===================  ==========  =======
1     FAIL    core_clk -13.123 ns  0           539
2     FAIL    core_clk -13.227 ns  0           547
3     FAIL    core_clk -13.498 ns  0           538
4     FAIL    core_clk -14.075 ns  0           572
====  ======  ===================  ==========  =======

4. Failing Path
===============

The worst core path of seed 1 is 24.23 ns long, 9.68 ns of logic and
14.56 ns of routing over 65 logic levels. It starts at a core flop of the
management port and ends at ``mgmt.engine.reply_data_TRELLIS_FF_Q_2.DI``,
passing through several carry chains in series. The nets on it belong to the
register probe of the management port. The address that the management
engine forms for a register (``probe_address``) goes, unregistered, into the
range comparisons of the register map that produce ``probe_mapped``, and
back into the engine in the same cycle. Registering the probe address or the
mapped flag, so that the probe takes one more cycle, breaks the chain. The
fix belongs to the management port, and the path stays open until it is
made and the image is run again.

5. Crossings
============

``scripts/crossing_check.py`` found every crossing of the clock plan's table
on seed 1 and each is within its bound. The worst arrivals are 1.16 ns
(record FIFO counts, bound 6.67 ns), 1.68 ns (held bundle, bound 13.3 ns),
2.05 ns (port enable and flush, bound 8.0 ns) and 1.21 ns (management
receive counts, bound 8.0 ns). The port registers reach the transmit domain
in at most 2.65 ns and have no bound.

The check still failed, because the routed design has crossings that the
table does not list. They are below, and the table must gain a row for each
before the check can pass.

================  ==============  ================================================  =====
From              To              Capturing flops                                   Flops
================  ==============  ================================================  =====
core_clk          link_clk[n]     ``link<n>.frame.read_count_sync`` (FIFO read)     24
core_clk          mgmt_rx_clk     ``mgmt.receive.read_slots_gray_meta``             3
core_clk          tx_clk          ``mgmt.transmit.write_slots_gray_meta``           3
tx_clk            core_clk        ``mgmt.transmit.read_slots_gray_meta``,           6
                                  ``mgmt.transmit.sent_gray_meta``
core_clk          tx_clk          ``pair[n].feed.counters.request_synchronizer``    4
tx_clk            core_clk        ``pair[n].feed.packer.flush_synchronizer``        4
================  ==============  ================================================  =====

Eighteen reset inputs are driven from another clock. They are asynchronous
assertions released by the destination's own synchronizer and are reported
without a bound.

6. Utilisation
==============

The image uses the resources below. The estimates are those of the complete
publisher, so the pass-through image is not expected to reach them.

================  ======  =========  ======  =========
Resource          Used    Available  Use     Estimate
================  ======  =========  ======  =========
LUT4              23,308  83,640     27.9 %  44,400
Flip-flop         16,637  83,640     19.9 %  -
EBR (DP16KD)      17      208        8.2 %   134
DSP (MULT18X18D)  0       156        0.0 %   0
I/O (TRELLIS_IO)  86      365        23.6 %  about 110
PLL (EHXPLLL)     2       4          50.0 %  2
================  ======  =========  ======  =========

The units are counted by instance path as below. The management port is at
5,362 LUT4 against its 3,000 estimate, and the feed MACs use no EBR of the 16
estimated, because their buffers are counted with the packers.

============================================  =========  ============  ========  ============
Unit                                          LUT4 est.  LUT4 placed   EBR est.  EBR placed
============================================  =========  ============  ========  ============
Link receiver, deskew, CRC, sequence, credit  4,500      4,089         9         6
FAST encoder and packer                       7,500      3,318         9         9
Feed transmit MAC with UDP/IP framing         9,600      6,426         16        0
Management port, register bus, counters, log  3,000      5,362         6         2
Clock, reset and link monitors                800        693           0         0
Pass-through core                             -          2,165         -         0
Other                                         -          1,255         -         0
============================================  =========  ============  ========  ============

7. Placement
============

The picture shows seed 1. The management port fills the upper right, the
links sit at their side banks and the MACs spread across the middle between
the top and bottom feed banks.

.. image:: placement.png

8. Not Checked in the First Run
===============================

The bitstream was not packed, because no seed met timing. The run was made
on an uncommitted work tree. Hold margins are not reported by the tool. The
encoder row counts only the packers and feed buffers, because the
pass-through image has no encoder.

9. Second Run
=============

The management port was changed in four steps, each taken from the worst
core path of the run before it. The reply header is now formed at constant
byte positions one step ahead of its emission (the byte index had gone
through a modulo-6 divider), the register read is split over two stages,
the request checksums and the reply checksums are folded a cycle ahead of
their use, and the mapping probe, the reply lengths and the status byte are
registered. The image was then built again by ``make pnr-pass`` from the RTL
of commit a17e0ad, on seeds 1 to 4 side by side.

The table compares the two runs on seed 1.

==============  =============  ==============
Clock           First run MHz  Second run MHz
==============  =============  ==============
core_clk        41.26          95.02
link0_word_clk  181.55         172.80
link1_word_clk  176.55         199.12
link2_word_clk  206.83         201.98
tx_clk          143.70         157.36
mgmt_rx_clk     183.99         156.15
==============  =============  ==============

Every clock meets its target on every seed, as below, and no hold violation
was reported. The committed seed and all three others pass, so the image
meets the sign-off rule.

.. code-block:: text

   Seed  Result  Worst slack         Hold viol.  Seconds
   1     pass    core_clk +0.587 ns  0           433
   2     pass    core_clk +0.518 ns  0           339
   3     pass    core_clk +0.383 ns  0           334
   4     pass    core_clk +0.332 ns  0           458

The worst core path of seed 1 is now 10.52 ns, 2.96 ns of logic and 7.57 ns
of routing over 16 levels, from the request operation byte to the unmapped
flag of the management engine. The margin is thin (+0.59 ns), so the core
clock has little left for the full image, which the validators will fill.
The image uses 23,417 LUT4, 17,037 flip-flops and 17 EBRs.

The seed 1 configuration was packed by ``ecppack --compress`` into a
705,252-byte bitstream in a separate seed 1 run of the same RTL
(a scratch build folder), because the release target packs only after the
crossing check. The crossing check of this run first failed on the table,
not on a delay: the clock plan's crossing table was rewritten while the run
was made and no longer matched the flop patterns in flow/crossings.txt. With
the map brought in line, ``scripts/crossing_check.py`` was run again on the
routed report of seed 1 and found every crossing within its bound. The
largest arrivals are below.

.. code-block:: text

   core_clk -> tx_clk       other port register fields   1600  2.25  8.00   pass
   core_clk -> tx_clk       port enable                     8  1.89  8.00   pass
   core_clk -> link_clk[n]  held bundle, link 2            82  1.75  6.67   pass
   tx_clk -> core_clk       counter hold                  384  1.62  11.10  pass
   core_clk -> link_clk[n]  word-domain and FIFO resets,    4  5.05  none   no bound
                            link 2

10. Third Run
=============

After the reset synchronizers took their asserted state as their
configuration value and the feed's descriptor and retire counts came to wait
for their sequencers to leave reset (the four-state run's findings), the
image was built again by ``make pnr-pass`` from the RTL of commit 7a65c2a.
The release flow ran the crossing check and packed seed 1 itself this time.

.. code-block:: text

   Seed  Result  Worst slack               Hold viol.  Seconds
   1     pass    link0_word_clk +0.518 ns  0           531
   2     pass    core_clk +0.311 ns        0           594
   3     pass    core_clk +0.468 ns        0           769
   4     FAIL    core_clk -0.512 ns        0           468

Seed 1 (core_clk 101.75 MHz, tx_clk 155.33 MHz, link word clocks 162.65 to
202.84 MHz) and two of the other three seeds pass, so the set meets the
sign-off rule, but seed 4 reaches only 86.04 MHz on core_clk, so the core
clock's margin in the pass-through image depends on placement. Every
crossing was found and is within its bound, and ``ecppack --compress`` wrote
a 704,286-byte bitstream. The placement picture is now that of this run.

11. Fourth Run
==============

The management port's request engine was pipelined and its port registers
are now read from a block RAM copy (commit 80008fd). The image was built
again by ``make pnr-pass`` from the RTL of commit 80008fd, on seeds 1 to 4
side by side.

.. code-block:: text

   Seed  Result  Worst slack               Hold viol.  Seconds
   1     pass    link2_word_clk +0.950 ns  0           377
   2     pass    core_clk +1.366 ns        0           386
   3     pass    link1_word_clk +1.134 ns  0           387
   4     pass    link2_word_clk +1.361 ns  0           390

Every seed now meets every clock. The core clock on each seed is compared
below with the third run.

====  =============  ==============
Seed  Third run MHz  Fourth run MHz
====  =============  ==============
1     101.75         113.57
2     -              102.62
3     -              111.19
4     86.04          109.37
====  =============  ==============

On seed 1 the other clocks reach 174.95 to 196.85 MHz (link word clocks),
151.61 MHz (tx_clk) and 159.62 MHz (mgmt_rx_clk). The worst core path of
seed 1 is now in the pass-through core (8.81 ns, 6.79 ns of it routing, nine
levels), no longer in the management port. Every crossing was found and is
within its bound, the largest arrival being 2.28 ns on the held bundle of
link 0 against 6.67 ns. ``ecppack --compress`` wrote a 682,692-byte
bitstream. The image uses 22,025 logic cells, 17,163 flip-flops and 18 EBRs
(seed 1), and the management port 3,656 logic cells against its estimate of
3,000. The placement picture is now that of this run.

