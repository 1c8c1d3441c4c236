.. ===========================================================================
.. record.rst : units synthesized alone, release 1.0 baseline
.. ===========================================================================

===========================
Unit Growth Baseline Record
===========================

1. Run
======

``make growth-baseline`` exported the rtl and flow folders of commit
f709a6a3586ba8b8de87d64cfa850c78b933e5b8 (release 1.0) and ran
``scripts/unit_growth.py synth`` on them. The script reads the whole RTL of
the tree with read_slang and synthesizes the validator, the FAST encoder
(feed_encoder) and the packer (feed_packer) each as its own top with
``synth_ecp5 -nowidelut``, with their default parameters (channel 0). The
tool was Yosys 0.69 with read_slang. The cells of each unit were read from
``stat -json``. The baseline was taken before any trade change, and a second
run of the script on the same RTL gave the same table, cell for cell.

The table below is the committed baseline.tsv, written by the script. The
packer's feed buffer is a unit of its own (feed_buffer), so the packer holds
no EBR here.

============  =====  =====  ======================  ===========  ====
Unit          LUT4   CCU2C  Distributed RAM (DPR)   Flip-flops   EBR
============  =====  =====  ======================  ===========  ====
validator     6,059  737    63                      7,205        32
feed_encoder  949    30     0                       447          0
feed_packer   823    107    13                      325          0
============  =====  =====  ======================  ===========  ====

2. Growth Bar
=============

The trade entries may grow the validator and the encoder by at most a tenth
in LUT4, with no added EBR. The bar is judged on the counts of section 1,
taken by the same script and tool on the trade commit, which
``make growth`` runs and compares. The limits that follow from the baseline
are below. CCU2C carry cells, distributed RAM and flip-flops are reported
without a bar.

============  ==============  ===========
Unit          LUT4 limit      EBR limit
============  ==============  ===========
validator     6,664           32
feed_encoder  1,043           0
============  ==============  ===========

The encoder has 94 LUT4 of headroom, so its template selection must stay
small.

3. Routed Counts
================

The routed counts per hierarchy of the release 1.0 run are given beside the
bar for reference only (Release 1.0 Run Record, hierarchy.tsv, seed 1). They
are counted by the instance name that nextpnr gives each packed cell, which
comes from a neighbouring net, so about 1,700 LUT4 of link and register-bank
cells can move between units from one run to the next. A routed count is
therefore not used to judge the bar.

============  ==================  ==================  ==================
Unit          Channel 0 LUT4      Channel 1 LUT4      Channel 2 LUT4
============  ==================  ==================  ==================
validator     7,810               7,756               9,524
encoder       1,012               1,006               996
packer        1,098               1,111               1,127
============  ==================  ==================  ==================

4. Not Checked
==============

The units were not placed or routed in this run, and their timing was not
looked at. The synthesized-alone count of a unit differs from its share of
the full image, where Yosys optimizes across unit boundaries.
