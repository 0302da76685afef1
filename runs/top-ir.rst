Top static IR drop
==================

The top's third sign-off run left the static drop open, against the top's
share of 2.6% per rail::

   fail drop/VDD: 2.7163 % (at most 2), 19 mV at load_slew35809 (681.264, 106.11)
   fail drop/VSS: 2.838 % (at most 2), 19.9 mV at load_slew35809 (681.264, 106.38)

The worst cell is a repair buffer at the north end of the channel beside the
centre (channel of tile 7). This record finds where along the grid that drop
arises and changes the grid there. No layout was rebuilt for it.

Analysis
--------

flow/top/ir_map.tcl runs OpenROAD's `analyze_power_grid` on both nets of the
routed top (build/sanderling_attn/route.def, copied to build/irgrid/base). The
grid is fed on its pins, which are the M9 straps over their whole length, as
the NPU grid lands on them. The script stops if an M9 strap has no pin over
its length. Sheet and cut resistances follow from the kit's wire estimates at
each layer's minimum width. M8 and M9 take M7's 0.401 ohm a square, because
the kit gives none above M7. Instance powers (211.11 mW, every cell and tile
covered) are read at run time from sign-off's ir input of its third run, which
takes the top's cells from the engine bench's workload run and each tile
from the tile bench's directed run (run record power-workload). With `MAPS` set, the script also dumps
OpenROAD's drop map of each layer for both nets and draws the ground rail's
map at the cells (doc/figures/top_ir.png).

The analysis ran as follows, with the flow's `KIT`, `KIT_LEFS` and `TILE_LEF`
in the environment, and took about two minutes for both nets::

   RESULTS=build/irgrid/base DATABASE=build/irgrid/base/route.def \
       POWERS=build/signoff-top-whole3/ir/VSS.tcl SUPPLY_VOLTAGE=0.7 \
       openroad -exit flow/top/ir_map.tcl

Logs and voltage files are in build/irgrid/NAME for each grid below.

On the routed top this analysis gave exactly sign-off's figures. The layout
tool's own drop analysis of the same database read 6.0% with a third as many
resistors, so the flow's analysis runs in OpenROAD.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off, third run
     - flow's analysis
     - difference
   * - VDD
     - 2.7163% (19.0 mV)
     - 2.72% (19.01 mV)
     - none, and the same 773,590 resistors
   * - VSS
     - 2.838% (19.9 mV)
     - 2.84% (19.86 mV)
     - none, and the same 780,896 resistors

Cause
-----

The drop maps by layer at the worst spot (VSS, channel of tile 7, north end)
read about 0.1 mV on M8, 2.3 to 2.6 mV on M7, 11.5 mV on M6, 15.4 mV on M5 and
19.9 mV on M1. M9 and M8 carry almost nothing, so the mesh and its feed are
not the cause. The current file shows the two largest steps.

* The M6 strap (0.288 um wide, 1.32 ohm/um) carries 1.62 mA over the 2.7 um
  from the M7 strap at x = 682.56 um to the channel's M5 strap at 685.26 um,
  which is 5.8 mV. An M6 strap carries current up to 10.8 um from an M7
  strap, and along this channel the M6 drop grows from about 1 mV in the
  south rows to 11.5 mV in the north rows.
* The M5 to M6 via there carries 1.20 mA. The kit's power via is a pair of
  bar cuts across the M6 strap, and the analysis counts each bar as one cut
  of 11.8 ohm, so the via is 5.9 ohm and drops 7.1 mV.

The M1 rails and the stacks from M5 to M2 add about 4.5 mV. The north edge
rail is about 5 um from the last M6 strap, against 2.7 um in the south, which
is why the drop is 15 to 20 mV along the north edge and 3 to 5 mV along the
south. The nearest M8 strap is 2.7 um (VSS) and 0.2 um (VDD) from the north
edge rail, and 5.4 um and 7.7 um from the south one, so an M8 strap nearer the
edge rows would not help.

Every strap crossing has its full via array. The database holds 660 crossings
of each pair of mesh layers per net, with 196 cuts (14 x 14) from M8 to M9 (66
VDD crossings at the die's north edge have 8 x 14, as far as the strap
reaches), 147 (21 x 7) from M7 to M8 and 28 (4 x 7) from M6 to M7.

Fix
---

In flow/top/pdn.tcl the west strip, each channel and the centre get M7 pairs
of their own, about 10.8 um apart, so that the rows beside the tiles draw
their current from M6 over a short span. A pair is left out where a regular
one stands within its own width. This adds 21 pairs: one in the west strip,
one in each of the 16 channels and four in the centre. Over the tiles M7 keeps
its 21.6 um pitch, and M5, M6, the via types and the cut pitches are
unchanged, so every new via is of a kind that the last DRC run passed.

Each candidate was evaluated on a copy of the routed database. The layout tool
ran flow/top/ir_map.tcl on build/irgrid/base/route.odb with `GRID` set to the
candidate's pdn script. The script removes the supply wiring and pins, builds
the grid again from the candidate and writes grid.def. The analysis then ran
on that DEF with the same instance powers. The unchanged grid built this way
gave 2.72% and 2.84% again.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - tracks taken
   * - as routed
     - 2.72%
     - 2.84%
     -
   * - M7 every 10.8 um over the whole die
     - 2.13%
     - 2.29%
     - M7: 65 pairs, about 1,430 tracks, 75 of 1,150 over each tile
   * - the same, with M5 straps of 0.312 um in the top's rows
     - 1.64%
     - 1.68%
     - M5: 4 tracks a strap beside the tiles
   * - the same, with M6 every 5.4 um
     - 1.39%
     - 1.10%
     - M6: 10 more straps a net, about 150 tracks along the die
   * - M7 every 10.8 um, and 11 M6 straps a net 10.26 um apart, the outer
       ones 1.35 um inside the core
     - 1.82%
     - 1.97%
     - M6: one more strap a net, in the crowded north band
   * - M7 pairs beside the tiles (committed)
     - 1.82%
     - 1.93%
     - M7: 21 pairs, about 460 tracks, none over a tile
   * - the same, with M5 straps of 0.312 um in the top's rows
     - 1.28%
     - 1.29%
     - M5: 4 tracks a strap beside the tiles

A pair of M7 straps with its wide-metal spacing takes about 22 M7 tracks (64 nm
pitch), which is 22 of 187 in a channel, 22 of 78 in the west strip and 88 of
704 in the centre. The routed top's M7 wires add up to at most 51 tracks over the
die's height in a channel (tile 3's, where the west stage stands) and about
72 in the centre, so the
broadcast's drops keep room. M6, where the broadcast runs over the tiles,
keeps every track it had. With the committed grid the worst cell is still
load_slew35809, at 13.5 mV on VSS, and the sum with the tile's 0.24% is 2.17%.
The tiles' supply pins read 8.2 mV before and 8.0 mV after, little change,
since the grid over the tiles is as it was.

.. figure:: ../doc/figures/top_ir.png

   Drop of VSS at the cells with the committed grid, from west to east. The
   tiles are the dark fields, and the worst rows are at the north end of the
   centre and the channels beside it.

Wider M6 straps were tried too (0.544 um, 11 straps a net, with M7 every 10.8
um: 1.65% and 1.77%), but the kit's power via from M5 exists only for an M6
strap of 0.288 um. At other widths the grid falls back to square V5 cuts,
which the DRC deck refuses (V5.M6.AUX.2), so that grid was set aside.

Not run
-------

The top was not rebuilt or routed with the new grid, and sign-off's ir check
and the DRC deck were not run on it. The wider M5 straps in the top's rows
bring via stacks with more cuts (for example 1 x 5 bars from M5 to M6 and 8
cuts from M2 to M3), which no DRC run has seen, so they were left out.

Rise in release 1.1
-------------------

Sign-off read the top's drop as 2.14% (VDD) and 2.08% (VSS) in release 1.0
(commit d9f7fc0) and as 2.49% and 2.47% in release 1.1 (commit a94a38a), at
the north end of tile 6's channel in both and at the same tile power of
14.56 mW. Both tops were rebuilt and sign-off's ir step ran on each::

   1.0  drop/VDD: 2.1389 % (at most 2.6), 15 mV at rebuffer16660 (595.674, 106.65)
   1.0  drop/VSS: 2.0797 % (at most 2.6), 14.6 mV at rebuffer16660 (595.674, 106.92)
   1.1  drop/VDD: 2.489 % (at most 2.6), 17.4 mV at rebuffer16622 (595.728, 107.19)
   1.1  drop/VSS: 2.4743 % (at most 2.6), 17.3 mV at rebuffer16622 (595.728, 106.92)

The flow's analysis with the instance powers of each run read the same
figures (15.0 and 14.6 mV, 17.4 and 17.3 mV).

Between the two releases the grid, the tile's LEF, the tiles' power and the
top's synthesized netlist are the same. The supply nets of the two DEFs match
line for line, and the top's own cells draw 34.04 mW and 34.01 mW. The top's
layout scripts are unchanged up to detailed routing. The tile's timing views
did change, because the tile was rebuilt with its new port budgets (run record
tile-budgets), and the top's timed placement and repair came out differently.
Of the top's 13,698 synthesized cells, 13,099 stand elsewhere (by 0.9 um in
the median), and the top has 36,432 cells against 35,841. The flow of
release 1.1, given the tile views of release 1.0, rebuilt release 1.0's top
cell for cell but for the one cell that its ECO resized, and the analysis read
2.14% and 2.08% on it.

Cause
~~~~~

The worst cell stands in the top row, 1.4 um east of tile 6's pin edge. The
rows between that edge and the channel's first M5 straps (VSS at x = 598.86
um, VDD at 599.05 um) and north of the last M6 straps (VSS at y = 102.06 um,
VDD at 102.44 um) draw their current along one M5 strap of 0.12 um, over up
to 5.4 um, and through its via to M6. In release 1.1 repair left more
broadcast repeaters in that corner, here taken up to the midpoint between the
channel's two M5 straps of a net (x = 601.56 um).

.. list-table::
   :header-rows: 1

   * - north-west corner of tile 6's channel
     - release 1.0
     - release 1.1
   * - cells
     - 145
     - 185
   * - of which repair buffers
     - 139
     - 175
   * - power of the cells
     - 0.542 mW
     - 0.668 mW
   * - tile pins on their nets
     - 15 (9 of tile 6, 6 of tile 7)
     - 43 (28 of tile 6, 15 of tile 7)
   * - the whole channel north of the M6 strap
     - 218 cells, 0.822 mW
     - 264 cells, 0.974 mW
   * - current up the VDD M5 strap from M6
     - 0.658 mA
     - 0.790 mA
   * - current up the VSS M5 strap from M6
     - 0.683 mA
     - 0.818 mA

The table below follows the path from the mesh to the worst cell in the
flow's drop maps by layer (1 um bins). Of the 2.76 mV that VSS gained, 0.20
mV arises at M6 and above, 0.35 mV in the M5 to M6 via, 1.17 mV along the M5
strap and 1.04 mV in the rails and stacks from M5 down to the cell. VDD
gained 2.46 mV in about the same shares.

.. list-table:: Drop along the path to the worst cell (mV)
   :header-rows: 1

   * - node
     - VDD, 1.0
     - VDD, 1.1
     - VSS, 1.0
     - VSS, 1.1
   * - M8 strap
     - 0.24
     - 0.26
     - 0.55
     - 0.58
   * - M7 strap
     - 2.15
     - 2.27
     - 1.82
     - 1.93
   * - M6 strap nearest the north edge
     - 3.35
     - 3.58
     - 2.76
     - 2.96
   * - M5 strap at the M6 strap
     - 5.44
     - 6.02
     - 4.91
     - 5.46
   * - M5 strap at the north row
     - 10.72
     - 12.40
     - 10.75
     - 12.47
   * - M1 at the worst cell
     - 14.97
     - 17.43
     - 14.56
     - 17.32

To separate power from placement, the 13,714 synthesized cells, whose names
are the same in both netlists, took the other release's powers on each
layout. Repair cells kept their own, because their names come from each
repair run and stand for other buffers in the other layout. Swapped by name
as well, they put the worst VDD cell at x = 1,080.6 um on release 1.1's
layout (2.87%), a spot that neither layout has.

.. list-table:: The flow's analysis
   :header-rows: 1

   * - layout
     - instance powers
     - VDD
     - VSS
   * - release 1.0
     - release 1.0
     - 2.14%
     - 2.08%
   * - release 1.0
     - synthesized cells from release 1.1
     - 2.14%
     - 2.08%
   * - release 1.1
     - synthesized cells from release 1.0
     - 2.49%
     - 2.47%
   * - release 1.1
     - release 1.1
     - 2.49%
     - 2.47%
   * - flow of release 1.1, tile views of release 1.0
     - release 1.0
     - 2.14%
     - 2.08%

Each swap left every node of the path above as it was to 0.01 mV. The rise
is therefore a change of the top's placement and repair, which followed the
tile's new views, and neither the grid nor any power moved it. The release
1.1 layout reads 17.4 mV (2.49%) on VDD at that cell, 0.11% inside the top's
share. On VSS the north ends of other channels moved too, from 0.6 mV lower
(tile 4's channel) to 1.4 mV higher (tile 10's), so the figure follows
wherever repair leaves repeaters in the rows above the last M6 strap.

Runs
~~~~

Release 1.0 was rebuilt in a checkout of commit d9f7fc0 with a build folder
of its own, and release 1.1 is the working build of commit 1901d33, which
builds as a94a38a does. On each, with the analysis's maps written::

   make route-tile views-tile THREADS=4           # release 1.0 only
   make route-top final-top gds-top THREADS=4     # release 1.0 only
   signoff run signoff/sanderling_attn.toml --only ir --out OUT
   make ir-map-top THREADS=4 IR_POWERS=OUT/ir/VSS.tcl

The ir step took 6.5 minutes on each top and the analysis 3 to 4.5 minutes.
The swaps ran flow/top/ir_map.tcl on the same DEFs with copies of the
powers file. The mixed top was built with ``make route-top`` at commit
1901d33 in a build folder that held release 1.0's tile views.

Not run
~~~~~~~

Only sign-off's ir step ran on the rebuilt tops, and the mixed top had the
flow's analysis alone, with release 1.0's powers (its one resized cell kept
its old figure). The drops by layer are read from the maps' bins, not from
the solver's nodes. Which arcs of the tile's views moved the repair was not
traced, and no change of the grid was tried.
