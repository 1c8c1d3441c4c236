.. ===========================================================================
.. floorplan.rst : block RAM rows and placement regions
.. ===========================================================================

===========
Floorplan
===========

1. Design
=========

The full image is placed with one floorplan constraint: the block RAMs of
each shadow-book validator are kept to one EBR row of their own. Every other
cell, including the validators' logic, is placed by nextpnr-ecp5. The link
receivers are tied to their banks on the left and right edges by their I/O
cells, and the feed MACs to the top and bottom edges by their RGMII pins.

The LFE5U-85F has four rows of 52 EBRs. In the nextpnr grid of the device
(columns 0 to 126, rows 0 to 95, row 0 at the top edge) they are at the tile
rows below.

=========  ========  ==================================================
EBR row    Tile row  Use
=========  ========  ==================================================
1          22        validator 2 and any other block RAM
2          46        validator 1 and any other block RAM
3          70        other block RAMs only
4          82        validator 0 and any other block RAM
=========  ========  ==================================================

The links' forwarded clocks enter at rows 44 to 47 of the left and right
edges, the A feed ports at the top edge and the B feed ports at the bottom
edge.

2. Block RAM Rows
=================

A validator holds its book in 32 EBRs: 29 row columns, which together hold
the 1,024-bit side row, and the side summary, the instrument status and the
instrument sequence. Every record reads and writes all 29 row columns through
one work row, so the row path fans out to each of them and back, and every
register stage of it must close at 90 MHz. Keeping the 32 EBRs of a validator in one
row puts the whole path along one horizontal band of the die. Rows 22, 46
and 82 are the three rows with the widest spacing, so the row paths of the
three validators do not compete for the same routing.

Each row keeps 20 EBRs that are free for the placer. The record FIFOs, the
feed buffers, the reject log and the management buffers are not constrained
and can land in any row.

=========  ========  ======================  ===========
Validator  Tile row  Cells                   EBRs
=========  ========  ======================  ===========
0          82        core_full.channel[0]    32 of 52
1          46        core_full.channel[1]    32 of 52
2          22        core_full.channel[2]    32 of 52
=========  ========  ======================  ===========

3. Applying the Floorplan
=========================

flow/floorplan.py runs inside nextpnr-ecp5 through ``--pre-place``, after
packing and before placement. It creates one rectangular region per
validator (``validator<n>_ram``, columns 0 to 126 of the validator's tile
row) and constrains to it every DP16KD cell whose name begins with
``core_full.channel[<n>].book.``. It prints one line per validator to the
place-and-route log, for example ``floorplan: validator 0, 32 block RAMs in
row 82``, and stops nextpnr if a validator has no block RAM, so that a
renamed hierarchy cannot leave the RAMs free without notice.

The script is part of the full-image runs of flow/release.mk, which are the
sign-off seeds (``make pnr-full-signoff`` and ``make release``) and the trial
run (``make pnr-full``). The validator alone and the pass-through image are
placed without it. flow/floorplan.py is an input of each seed's stage, so a
change to it places and routes every seed again. The image is placed with
the static placer only, and without the floorplan the router did not
converge (runs/full-image).

The placement of each seed is written to placement.tsv beside its report,
and ``scripts/hierarchy_report.py`` counts the cells of every hierarchy in
it. The release summary holds those counts for the committed seed.

4. Link and MAC Regions
=======================

No region is set for the link receivers' word-domain logic or for the feed
MACs' tail stages, and the placer is free to place them anywhere on the die.
