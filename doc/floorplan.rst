.. ===========================================================================
.. floorplan.rst : block RAM rows and placement regions
.. ===========================================================================

===========
Floorplan
===========

1. Design
=========

The release image is placed with one kind of region: the block RAMs of each
shadow-book validator are kept to one EBR row of their own. Every other
cell is placed by nextpnr-ecp5. Regions for each link's word-domain logic
and each MAC's output stage were built and tried three ways (section 3),
but the static placer did not legalise the RTL of commit 41210cc with any of
them, so they are not applied. The long paths that they were to shorten are
registered in the RTL instead (section 5).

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

Each row keeps 20 EBRs that are free for other RAMs. The record FIFOs, the
feed buffers, the reject log and the management buffers are not
constrained and can land in any row.

=========  ========  ======================  ===========
Validator  Tile row  Cells                   EBRs
=========  ========  ======================  ===========
0          82        core_full.channel[0]    32 of 52
1          46        core_full.channel[1]    32 of 52
2          22        core_full.channel[2]    32 of 52
=========  ========  ======================  ===========

3. Link and MAC Regions
=======================

This section describes regions that the release does not apply. The script
that sets them is flow/floorplan.py of commit ccf6e85. On the RTL of commit
26e3b60 it placed and routed (runs/full-image section 17). On the RTL of
commit 41210cc all four seeds stayed in the static placer's final legalisation for
more than 40 minutes, against about 26 minutes for the whole placement
before, and the run was stopped so that the release could run with the
block RAM rows alone. The link regions without the MAC regions, which had
routed on commit 26e3b60, then held all four seeds of that RTL in the same
legalisation for 77 minutes (Release 1.0 Run Record, section 11).
The cause was not found. Both trials narrow validator 1's RAM row to
columns 12 to 117 for the link FIFOs, which the release floorplan does
not.

A link's word domain runs at 150 MHz (6.67 ns) and starts at the IDDRX2F
cells of its bank. Left free, the placer put the deskew, the framer and the
back channel of a link up to 100 columns from their pins, because they pull
towards the core-side receiver and the register bank, and a framer path
missed the word clock on one seed in each of four sign-off runs. Each link's
word-domain cells are therefore kept to a box of 22 columns and 20 rows
beside its own pins, on the side of RAM row 46 where its pins are, and its
two FIFO RAMs to the end of row 46 next to the box. The boxes hold about
1,700 cells each in 440 tiles.

The regions are below, in the grid of section 1.

==========================  ===========  =========  ===================================
Region                      Columns      Rows       Cells
==========================  ===========  =========  ===================================
link0_logic                 1 to 22      26 to 45   link0 deskew, framer, back channel,
                                                    word-domain reset synchronizers
link1_logic                 1 to 22      47 to 66   the same cells of link1
link2_logic                 104 to 125   47 to 66   the same cells of link2
link0_fifo                  3 to 7       46         link0 FIFO RAMs (2)
link1_fifo                  8 to 11      46         link1 FIFO RAMs (2)
link2_fifo                  118 to 121   46         link2 FIFO RAMs (2)
validator1_ram              12 to 117    46         validator 1 RAMs (32 of the 46 sites
                                                    left)
mac_<side><pair>_tail       pins -1..+2  6 rows     output registers, FCS and tail
                                                    stage of one feed MAC
mgmt_mac_tail               77 to 85     1 to 6     the same cells of the management MAC
==========================  ===========  =========  ===================================

The core-side receiver of a link is not held in the box. It feeds the
validator and the register bank, and with it in the box the placer
estimate of core_clk fell to 53.95 MHz, below every earlier seed (runs/full-image
section 17).

A MAC's output registers drive the ODDRX1F cells of its six pins at
125 MHz, and its FCS and tail stage feed the output registers. Left free,
the tail stage was placed beside the byte select, up to 40 rows from the
pins, and a MAC failed tx_clk on one seed. The cells are found by walking
back from the MAC's output cells through two register stages, because
synthesis names them after whichever neighbouring net it keeps, and they
are kept to the six rows next to the pins, from one column left of the
MAC's first pin to two columns right of its last. The header sums and the
byte select stay free, so the long wire is the registered byte path from
the byte select to the tail stage.

4. Applying the Floorplan
=========================

flow/floorplan.py runs inside nextpnr-ecp5 through ``--pre-place``, after
packing and before placement. It creates one region per validator
(``validator<n>_ram``, columns 0 to 126 of the validator's tile row) and
constrains to it every DP16KD cell whose name begins with
``core_full.channel[<n>].book.``. It prints one line per validator, for
example ``floorplan: validator 0, 32 block RAMs in row 82``, and stops
nextpnr if a validator has no block RAM, so that a renamed hierarchy cannot
leave the RAMs free without notice. The region script of section 3 read each
pad's site from the BEL attribute that the LPF set and printed one line per
region in the same way.

nextpnr's static placer does not see regions in its analytical stage. Only
its legaliser moves a constrained cell into its region, and the cells around
it do not follow. Binding some of each region's flip-flops to sites before
placement, so that the analytical stage would see them, made the legaliser
run for over 25 minutes on three runs without finishing, and was dropped.

The pass-through image is placed with flow/pass_floorplan.py, which binds
each of its 18 block RAMs to a site of row 46 (link FIFOs at the ends, feed
buffers and management RAMs in the middle). The static placer leaves its
analytical stage only once fewer than 15 % of the block RAMs overlap, and on
the pass-through image three of them stayed stacked (16.7 %) and the placer
did not stop. Every place-and-route run of the flow is stopped and failed
after four hours for the same reason.

The scripts are inputs of each seed's stage in flow/release.mk, so a change
to either places and routes every seed again. The validator alone is placed
without a floorplan.

The placement of each seed is written to placement.tsv beside its report,
and ``scripts/hierarchy_report.py`` counts the cells of every hierarchy in
it. The release summary holds those counts for the committed seed.

5. Placement of the Release Run
===============================

The picture below is seed 1 of the release run of commit f709a6a (Release
1.0 Run Record, section 9), placed with the block RAM rows only. The
validators fill the middle of the die along rows 22, 46 and 82.

.. image:: ../runs/release-1.0/placement.png

The A ports of every pair leave from the top left of the die (columns 6 to
38) and the B ports from the bottom right (columns 96 to 121), and the
placer keeps each pair's reader and MAC bodies near the register bank on
the right edge. Six release runs failed on paths that this stretches
(Release 1.0 Run Record, section 10), and the RTL was changed for each
instead of applying regions:

- each MAC passes its finished bytes through three plain registers after
  the FCS logic, so the net that crosses the die feeds no logic;
- the reader registers the buffer address beside the buffer and the first
  word address on arrival from the descriptor RAM, and drives the read
  word and lane from header and payload flags of their own;
- the link framer registers its evaluation and frame decision terms, and
  compares the full flag in Gray code against registered counts.

With these the release run met every clock on all four seeds, with 0.489
to 1.132 ns of slack on tx_clk and 0.829 to 2.055 ns on the link word
clocks.

Release 1.2 (Release 1.2 Run Record, section 8) keeps the same floorplan and
carries the stretch with further stages: a request stage beside each
validator for the snapshot and host-write requests, a skid buffer in front
of each packer, and 13 copies of the transmit reset's last synchronizer
stage, one for each reader and MAC and one for the management transmitter.
With them every clock ran at least 5 % above its frequency on all four
seeds, and no worst path of the release is a route between units.
