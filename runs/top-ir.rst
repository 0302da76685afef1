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
