Crosstalk cures
===============

Sign-off times no coupling. On the layout of release 1.2 the router's
estimate of crosstalk (run record bus-crosstalk) put the top's setup at SS at
-156.6 ps with 127 endpoints below 0, the tile's at -70.4 ps with 335, and the
tile's hold at FF at -13.0 ps. These tries cure it in the layout, with the
RTL, the testbench and the tile's port budgets unchanged. Each try ran
``make handoff`` on a working build at 8 threads (the last one again at 4, with
the same figures) and was read with ``make bus-crosstalk-all``. The figures
below are the estimate's unless marked as sign-off's, at SS for setup and at
FF for hold, in the func mode.

What the estimate reads
-----------------------

``make xtalk-term`` on the routed top of release 1.2 (commit a06bf77):

::

   worst setup path with the estimate: scan_in[6] to u_centre.u_value_delay.data_stage[13][3]$_DFF_P_/SI
   slack at ss: 31.7 ps without the estimate, -156.6 ps with it, 188.3 ps added
   worst return path with the estimate: u_east_stage.return_data[123]$_DFF_P_/QN to u_centre.u_unload.merged[123]$_DFF_P_/D
     3 planned repeaters as placed (BUFx4_ASAP7_75t_L): 199.9 ps without the estimate, -128.1 ps with it
     the same as BUFx8_ASAP7_75t_L: 246.8 ps without the estimate, -70.4 ps with it
   drivers of the 38 coupled nets held still: -156.6 ps with the estimate
   every other register, tile and input held still: 20.1 ps with the estimate, 11.6 ps of the term left

The wires one track away do not enter the term, and the switching of the whole
die does. Before the script was written, the same path was timed with the
drivers of every net within 0.2, 1, 3, 10 and 30 um of its wires held still,
which recovered 38 to 46 ps, and with the placement's and the global
routes' estimated wires, which gave -255.1 and -299.9 ps. Moving the path's
own window by its input delay, from 500 to 0 ps, changed the term by under
3 ps. Upsizing the drivers of a stage takes its share of the term down with
its delay, which the return path shows. The floorplan chapter, section
Crosstalk, derives the cures from this.

Tries
-----

.. list-table:: Worst slack with the estimate (ps) and endpoints below 0, setup at SS by class unless named
   :header-rows: 1

   * - class
     - release 1.2
     - try 1
     - try 3
     - try 6
     - try 7
     - try 8
     - try 10
   * - source
     - +40.0
     - +21.3
     - +24.5
     - +45.5
     - -33.3, 4
     - +51.1
     - +45.5
   * - far
     - +119.8
     - +68.5
     - +151.4
     - +140.9
     - +78.3
     - +114.8
     - +140.9
   * - near
     - -2.6, 1
     - -26.5, 27
     - -119.4, 147
     - -10.8, 2
     - -59.9, 79
     - +29.1
     - -10.8, 2
   * - merge
     - -109.7, 19
     - -23.1, 9
     - -67.3, 68
     - -12.0, 3
     - -17.8, 6
     - +68.6
     - -10.9, 3
   * - return
     - -128.1, 52
     - -34.7, 32
     - -66.3, 14
     - -15.2, 11
     - +1.2
     - +19.0
     - -24.7, 13
   * - reset and sequencer
     - +28.0
     - -19.0, 3
     - -55.2, 3
     - +7.7
     - -21.6, 1
     - +30.3
     - +7.7
   * - scan
     - -156.6, 15
     - -42.6, 12
     - -83.1, 28
     - -24.0, 15
     - -34.4, 9
     - +21.8
     - -24.0, 15
   * - other
     - -52.9, 40
     - -27.0, 26
     - -66.2, 288
     - -16.0, 48
     - -12.6, 8
     - +1.5
     - -16.1, 48
   * - all, top
     - -156.6, 127
     - -42.6, 109
     - -119.4, 548
     - -24.0, 79
     - -62.6
     - +1.5
     - -24.7, 81
   * - hold at FF, top
     - +4.1
     - +9.7
     - +6.3
     - +7.9
     - +8.0
     - +9.5
     - +6.8
   * - tile, setup
     - -70.4, 335
     - -17.2, 109
     - +13.1
     - +13.1
     - +13.1
     - +13.1
     - +13.1
   * - tile, hold at FF
     - -13.0, 31
     - -13.2, 11
     - +9.2
     - +9.2
     - +9.2
     - +9.2
     - +9.2

Tries 2, 4, 5 and 9 are given in the text alone.

Try 1, repair aimed at the estimate in the ECO, and the top's chain ends.
Every chain of the top started 690 um from its port, so the hop from
`scan_in` had the port's 500 ps and 690 um of wire, and the estimate added
188 ps. The chains now start on the west strip's flops and end on the west
stage's registers (floorplan chapter, section Scan). The ECO of both levels
repairs setup and hold under the estimate (tools' hook ``xtalk_repair.tcl``).
Top -42.6 ps, hold +9.7 ps. The tile stayed at -17.2 ps and -13.2 ps of hold,
on input ports whose buffer hold repair had turned into an HB1 driving 6.5 fF.
Sign-off's timing of the flow: top +34.7 and +10.6 ps, tile +34.1 and
+11.7 ps.

Try 2, repair aimed at the estimate from global route on. The tile closed
hold and missed setup on one end, the hop from `scan_in[3]` to a flop in the
middle of the tile (-91.5 ps at global route, -20.7 ps after the ECO). The
top read 3,681 endpoints below 0 on estimated wires, -182.8 ps after repair,
and the detailed router left 3,019 violations (1,014 shorts, 670 end-of-line
keep-outs, 629 cut spacings), so the ECO's extraction stopped on 685 faults.
The top's global route is therefore repaired as before and only read with the
estimate, which on estimated wires reads 200 to 300 ps worse than on the
routed top.

Try 3, planned repeaters BUFx8 for all classes, with the tile's chains now
starting and ending on the flops nearest their scan pins, and the tile's
global route aimed at the estimate. The tile closed, +13.1 ps and +9.2 ps,
in both modes. The top fell to -119.4 ps with 548 ends: the near stage's
first inverter drove the heavier repeater inputs (+72 to +94 ps there), and
the other classes moved with the new placement.

Try 4, repeaters BUFx4 again with the tile of try 3. The estimate read
-60.1 ps after the ECO, and sign-off's timing of the flow only +13.8 ps on
`kv_key[45]`, a path that the repair aimed at the estimate left as it was.

Try 5, the top's ECO repairs setup once more as sign-off times it. Sign-off's
timing of the flow +31.0 ps, the estimate -58.4 ps. In shift the 8 flops of
the west strip missed hold from `scan_en` by 7.4 ps without the estimate.

Try 6, the flow repairs hold from `scan_en` (its false path is for setup
only). The estimate -24.0 ps with 79 ends, hold +7.9 ps at FF and +20.3 ps at
SS in both modes, sign-off's timing of the flow +46.0 and +11.1 ps (commit
17016ae). Its 79 ends: 38 `kv_` inputs into
the stream input's head and skid registers (two hold cells that hold repair
put on the input shared by the skid register's hold path and the head's
setup path), 7 chain ends from the west stage to `scan_out`, 11 returns into
the unload merge, 7 `res_ready` paths, 3 merges, 2 near buses and 11 more.

Try 7, return repeaters BUFx8 on top of try 6, as the return class's worst
path and the term predict. The return class rose to +1.2 ps, but the layout
moved and the near class fell to -59.9 ps (the branch into tile 7, which has
no planned repeater, through two repair buffers), the source class to
-33.3 ps and the whole top to -62.6 ps. Not taken.

A second ECO round under the estimate on the routed top of try 6 changed 23
cells and left -25.9 ps.

Try 6's top failed sign-off's clocks check: 26 register clock pins over the
60 ps limit at TT, the worst 60.7 ps, all on one leaf of 58 registers that
the tree had built for 60 ps on estimated wires (74.8 ps at SS once routed,
the next leaf 69.2 ps). Three fixes were tried.

Try 8, the top's tree aimed at 50 ps (``-max_slew 50``; 55 gave the same aim
of 50 ps). The worst clock slew fell to 41.4 ps at TT, and the estimate met
setup and hold on the whole top in both modes (+1.5 ps and +9.5 ps at FF),
with every class at or above 0. The port registers spread over 52.0 ps,
within 47 ps of the mean (-36.8 to +15.2 ps). The ECO changed 6,931 cells,
inserting 2,809 buffers and 1,082 hold buffers. The scan output group of the
tile budgets, however, took 612.5 ps of 600 in the top's own timing without
the estimate: seven hold buffers that the clock tree stage's repair put on
the hop from tile 4's `scan_out[3]` to its lockup latch, where the routed
hop keeps 76.1 ps of hold at FF. The same tree aimed at 55 ps gave -12.3 ps.
Not taken, since it gives away a tile budget that release 1.2 met.

Try 9, leaves of at most 48 registers at the aim of 60 ps
(``-sink_clustering_size 48``). Clock slew 53.6 ps, port skew 28.5 ps, but
the estimate -51.4 ps with 133 ends, and the scan output group 646.2 ps, on
the hop from tile 11 through two inverters of 16.6 and 29.8 fF to its lockup
latch. Not taken.

Try 10, try 6 with the ECO sizing up the buffer of each clock leaf whose
registers see more than 70 ps at SS, after the repairs (the leaf of 58
registers, BUFx12 to BUFx16f). The worst clock slew is 53.8 ps at TT, the
port skew 42.7 ps as before, and the estimate -24.7 ps with 81 ends (return
-24.7, scan -24.0, other -16.1 ps), hold +6.8 ps at FF and +15.2 ps at SS in
both modes, the tile unchanged. This is commit 4fe47b6, the layout of
release 1.3.

Try 11
~~~~~~

Try 8's tree again (``TOP_CTS_MAX_SLEW`` of 50 ps for the top alone, the
tile's tree still at ``CTS_MAX_SLEW`` 60) on the layout with spares (commit
fe76d2b), with hold repair before routing kept off the hops out of the tiles.
The baseline is that layout as built, with the tree at 60 ps. Its top already
misses the scan output group in its own timing, at 619.1 ps of 600 on the hop
from tile 7, through two BUFx2 that the slew repair put there (141 ps of slew
at SS).

On this layout the clock tree stage put no hold buffer on any of the 16 hops
from ``scan_out[3]`` to a lockup latch, with the tree at 50 ps or at 60 ps.
Before its repair those hops kept 34.2 to 147.7 ps of hold at FF on the
placement's estimate, and 43.1 to 123.1 ps on the routed top. The cause of
try 8's buffers shows on the result hops instead. A first run of the 50 ps
tree alone put a hold buffer (HB2, 57 ps at SS) behind the OR4 that merges
``ul_data[127]`` of four tiles in front of
``u_west_near.return_data[127]``, and the ``ul_`` group took 561.0 ps of
550. The stage's estimate reads the clock tree's wires long, and the top's
registers lie further down the tree than the tiles' clock pins, so a hop out
of a tile reads less hold there than once routed:

::

   u_west_near.return_data[127], hold at ff   launch (tile pin)  capture  CRPR   slack
   placement's estimate, before repair              281.1           481.5    -5.0   +17.5
   routed top, with the buffer (19.3 ps)            223.3           398.8   -23.0   +48.4

Over 370 of the 400 worst hold ends reached through the tiles' output pins,
the capture clock less the launch clock (CRPR taken off) read 22.6 ps more on
the placement's estimate than on the routed top (-15.3 to +46.7 ps), and
9.1 ps more on the global routes (-13.8 to +18.8 ps), against a hold margin
of 8 ps. The tile's fast view (182.6 ps from ``clk`` to ``scan_out[3]``) and
the latch's hold time are the same in each reading, so they add nothing to
the difference.

The clock tree and global route stages therefore leave every path through a
tile output pin out of their hold repair (a hold false path through the 2,112
pins, lifted again right after it), and the ECO repairs those paths on
extracted wires. The clock tree stage's summary then reads -8.4 ps of hold
at FF on those paths, which the ECO closes. With only the clock tree stage's
repair kept off them, the global route's repair buffered the result hops
instead (``ul_`` 594.1 ps).

.. list-table:: Try 11 against the layout with spares, the top's figures
   :header-rows: 1

   * - figure
     - baseline, tree at 60 ps
     - try 11
   * - estimate in the func mode, setup at SS
     - -33.9 ps, 33 ends
     - -34.0 ps, 211 ends
   * - estimate, hold at FF
     - +9.2 ps
     - +3.5 ps
   * - final summary, setup at SS
     - +58.8 ps
     - +32.1 ps
   * - final summary, hold at SS, FF
     - +22.2, +11.0 ps
     - +28.9, +10.9 ps
   * - tile budgets in the top's timing: bc, ul, scan_in, scan_out
     - 420.3, 517.9, 609.1, 619.1 ps
     - 414.4, 568.3, 600.8, 571.6 ps
   * - clock slew at TT, port register skew
     - 51.0, 34.2 ps
     - 49.4, 20.6 ps
   * - flat timing: setup at SS (func), hold at FF (both modes)
     - not run
     - +27.2, +11.0 ps
   * - flat timing: hold of ``scan_en`` held 40 ps
     - not run
     - +132.7 ps
   * - cells and cell area of the top, tiles, fillers and taps left out
     - 29,047, 4,510.8 um2
     - 29,177, 4,541.5 um2
   * - hold buffers inserted at clock tree, global route, ECO
     - 1,300, 666, 450
     - 1,137, 900, 585

The scan output group is met (571.6 ps), and no hold buffer is left on a
lockup hop, but the ECO's hold repair on extracted wires put two buffers
(90 ps at SS) behind the OR4 in front of ``u_west_near.return_data[114]``, so
the ``ul_`` group takes 568.3 ps of 550. The estimate's worst setup is as
before while its count of ends grew from 33 to 211 (other -34.0 ps with 166,
scan -31.3 ps with 22), and the final setup fell by 26.7 ps. The tile's
figures are unchanged. Not taken.

Flat timing passed in both modes at both corners (``make flat-timing-routed``,
hold at SS +28.8 ps in both). Not run: flat timing of the baseline and
``make check-views-timing`` of the try, whose sessions were stopped for lack
of memory on the shared machine (the baseline's own views check passed model
against flat timing and read the scan output group at 608.1 ps of 600 in flat
timing), the cell account, sign-off, and a second draw of placement.

Sign-off of try 10
------------------

A whole sign-off of each level on the working build with ``--record`` (the
tile at commit 17016ae, whose tile is that of 4fe47b6, and the top at
4fe47b6):

::

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sanderling_attn (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail attn_tile: no run of its own has judged this GDS; see 'signoff help levels'

The top's levels check looks for the tile's own run in the build folder,
and the tile's record run had written elsewhere. The release run takes both
in order. Try 6's top, before the clock leaf was sized up, failed the clocks
check at 60.699 ps (26 of 7,016 pins over 60 ps at TT) and passed the rest.

.. list-table:: Sign-off's figures against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - try 10
   * - tile setup at SS, hold
     - +28.9, +8.5 ps
     - +18.2, +12.1 ps
   * - top setup at SS, hold
     - +19.4, +9.4 ps
     - +35.8, +10.6 ps
   * - top power (tiles at their workload power)
     - 260.8 mW
     - 266.7 mW
   * - tile power (tile bench)
     - 10.53 mW
     - 10.78 mW

The tile's worst setup falls by 10.7 ps, on the hop from `scan_in[0]` to the
flop nearest it, which now opens the chain. The port's 0 ps hold requirement
takes five hold buffers (141 ps) on that hop, and the 700 ps of its budget
leave 18.2 ps. Without the new chain ends the estimate put the tile's hop
from `scan_in[3]` 91.5 ps below 0.

Not run
-------

No crosstalk analysis with aligned aggressors, no glitch analysis, and no
second draw of placement for any try; the tries moved the layout enough that
single classes changed by up to 50 ps between tries with one plan. The tile
port budgets in the top's timing with the estimate were read on try 6 only
(bc 699.2, ul 713.3, scan_in 724.3 and scan_out 669.0 ps against 650, 550,
700 and 600 ps). Spacing rules and shields were not drawn, since the estimate
cannot see them (floorplan chapter, section Crosstalk).
