Flat timing across the hierarchy
================================

Target ``make flat-timing`` (flat_MODE_CORNER.rpt and .log in build/checks). The
script links the top's netlist with every tile as the tile's own netlist and
times one mode at one corner in each session, with the top's constraints. It
reports the worst setup and hold slack of each class of path across a tile's
edge, named by the tile pins that the class passes (broadcast, reset and scan
into the tiles, unload and scan out of them), and the count of hold buffers in
each level. Setup is judged at SS and hold at both corners. The lockup latches
are left out in `func`, since they carry only the scan hops. With both levels'
SPEF it also fails on any driver with a load that has no parasitics, and on
any load inside a tile that the top's net reaches without wire delay.

Three runs were made (logs under build/checks/place, final and top_route):

* placed top and placed tile, without SPEF (``FLAT_WITHOUT_SPEF=1``) and
  with ideal clocks;
* placed top and routed tile with the tile's extracted SPEF at each of the 16
  instances (``CHECKS_TILE_STAGE=final FLAT_WITHOUT_SPEF=1``), ideal clocks.
  The top's wires have no delay, and its 30,729 drivers have no parasitics;
* the routed top, whose clock tree is built, with the routed tile and its
  SPEF and clocks propagated through both trees (``FLAT_CLOCK_TREE=1``), in
  `func` only. The top's layout still has 4,367 router violations, and its
  extraction stopped on 1,028 faults of the layout, so the top has no SPEF
  and these figures are estimates.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - paths
     - placed, SS
     - placed, FF
     - routed tile, SS
     - routed tile, FF
     - both trees, SS
     - both trees, FF
   * - setup top to tile
     - +461.1
     - 
     - +335.8
     - 
     - +295.1
     - 
   * - setup tile to top
     - +559.2
     - 
     - +462.2
     - 
     - +212.9
     - 
   * - hold top to tile
     - +61.2
     - +28.8
     - +150.9
     - +68.2
     - +25.4
     - -9.8
   * - hold tile to top
     - +90.4
     - +44.7
     - +112.8
     - +53.4
     - +126.4
     - +61.5
   * - hold buffers, top and tiles
     - 0, 0
     - 0, 0
     - 0, 68,448
     - 0, 68,448
     - 7,782, 68,448
     - 7,782, 68,448

The worst setup into a tile is the tile's reset (``u_west_near.tile_rst_n``
to ``reset_n`` of tile 4), and the worst setup out of one is the unload
return (``ul_data`` into the side and centre stages). In `shift` every kind
had more than 4.7 ns of setup slack and the same hold as in `func`, but for
the hop from tile 0 into its lockup latch (+30.4 ps at FF, placed). In the
placed run the worst hold into a tile at FF is a scan hop with no lockup
latch, from ``u_centre.u_unload.merged[112]`` to the first flop of a chain in
tile 8, because the top's stitching puts a latch only behind each tile.

The router's timer could not run the routed case: read_spef -path found no
instance named ``g_tile[3].u_tile``, with or without escapes, in a flat or a
hierarchical link. Runs with the tile's SPEF therefore go to sta, which took
about 4 to 6 minutes and up to 10 GB a corner, against about 10 seconds in the
router's timer without SPEF.

With both trees the hold into the tiles misses at FF, by 9.8 ps from
``u_east_stage.bc_usel[0]`` to the unload select register of tile 12:

::

   MISS hold top-to-tile: worst slack -9.8 ps, from u_east_stage.bc_usel[0]$_SDFF_PP0_/QN to g_tile[12].u_tile/unload_select$_SDFF_PP0_/D
   hold buffers (instances named hold<N>): 7782 in the top, 68448 in the tiles

The top's wires are not in this figure. It stands as a miss until the top's
SPEF can be read. The 7,782 hold buffers of the top are fewer
than half of the 17,000 that DR-5 feared, and each tile holds 4,278.

The check was also seen to fail twice on bad inputs. Without SPEF and without
``FLAT_WITHOUT_SPEF=1`` it stops before timing. With ``FLAT_CLOCK_TREE=1`` on
the routed tile and the placed top, whose clock has no tree, it wrote MISS
lines (setup top to tile -730.9 ps at SS, hold top to tile -673.1 ps at FF),
which say only that propagated clocks need both trees. The SS run was ended
by the machine's memory limit after its first line.

Not run yet: the top's own SPEF, which needs a routed top without faults,
and `shift` with both trees. The worst hold of all paths, which the reports
give for comparison (-2.6 ps at FF with ideal clocks, -11.4 ps at FF and
-10.4 ps at SS with both trees), was not traced, as it lies off the paths
across the tiles' edges.

Routed levels
-------------

``make flat-timing-routed`` on the signed-off tile (commit 4ed1120, its
final netlist and SPEF at each corner on each of the 16 instances) and the
routed top of commit 3fe993b (its routed netlist and the SPEF of its final
stage), with both clock trees propagated. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup, top into tiles
     - +53.9
     - not judged
     - +9,116.4
     - not judged
   * - setup, tiles into top
     - +128.9
     - not judged
     - +9,191.4
     - not judged
   * - hold, top into tiles
     - +108.9
     - +34.0
     - +108.9
     - +34.0
   * - hold, tiles into top
     - +121.9
     - +59.9
     - +121.9
     - +59.9
   * - setup, all paths
     - 0.0
     - +160.2
     - +4,632.1
     - +4,797.8
   * - hold, all paths
     - +20.2
     - +6.5
     - +20.2
     - +6.5

The netlists hold 6,366 hold buffers in the top and 21,440 in the tiles
(1,340 each). Every run reports one miss: 783 drivers have no parasitics in
the two SPEF files. About 350 of them are nets with a single pin (31 in the
top, 20 in each tile), which have no wire; the rest were not traced, so their
wires count as ideal and the figures above leave them out. The setup slack
of 0 at SS is where the top's lockup latches borrow time.

Every net annotated
-------------------

The 783 drivers without parasitics of the run above are no fault of the
extraction. Every net of either netlist with two pins or more has its D_NET
under the same name in its level's SPEF, and the 783 drive nothing: 48 adder
outputs in each tile and one in the top that synthesis leaves unused (28 of
them with no net, 20 on a net of one pin), and 14 repair buffers in the top
whose outputs reach no load (``rebuffer103`` and others, from the
placement's repair). They carry no wire that timing could miss. The check
now counts a driver only when it has a load.

The fault that the count hid lies in the nets that cross a tile's edge. The
top's SPEF ends each of them at the tile pin, and the tile's SPEF starts at
the tile's port. sta keeps one parasitic network for a net across the
hierarchy, so with the two files read one after the other the wire on one side
of the pin is lost. In the runs above, which read the tile's file last, the
reset's load in tile 11 was reached with no wire delay and without its pin
capacitance, and report_parasitic_annotation counted no such driver. Read the
other way round, on the new top, the report counts 6,156 drivers whose loads
are only partly annotated, and all 4,096 loads in the tiles on the top's nets
are reached with no wire delay. On the routed top of the run above, the wire from the top's last
repeater to the reset's port buffer in tile 11, for example, goes from 0.00
to 1.43 ps once joined, and the load on that repeater from 2.91 to 3.62 fF.

checks/stitch_spef.py now joins the two parts of every such net at the tile
pin, in a copy of the top's SPEF, and strips the port nets from a copy of the
tile's SPEF (build/checks/routed/joined_top_CORNER.spef and
joined_tile_CORNER.spef). ``flat-timing-routed`` makes both copies from the
top's and the tile's SPEF of each corner, so that it runs again on any new
layout of either level. The script fails on a driver that has a load and no
parasitics, on one whose loads are partly annotated, and on a load inside a
tile that the top's net reaches without wire delay (the arrival at the load
equal to the arrival at its driver), and it stops on any line of the
annotation report that it does not parse. In `shift` it lifts the case
analysis on ``scan_en``, because the timer passes no clock edge through a
clock gate whose test enable is held at 1 and the scan hops into and out of
the tiles would otherwise go untimed.

The runs are on the routed top of the cell-growth run (run record top-cells:
36,355 cells, 2,516 hold buffers), copied from build/sanderling_attn
(route.v, route.spef) to build/flatsta/snapshot so that the four runs see
one layout, and on the signed-off tile (its final netlist and SPEF at each
of the 16 instances). The logs are flat_MODE_CORNER.log in
build/flatsta/routed.

::

   drivers without parasitics: 783 that drive nothing, 0 that drive a load
   loads in the tiles on the top's nets: 4096, each with its wire (32 more on constant nets, 0 tile pins without one driver)
   hold top-to-tile broadcast: worst slack 39.3 ps, from u_west_stage.u_stage.bc_ttok[1]$_DFF_P_/QN to g_tile[3].u_tile/tap_token[1]$_DFF_P_/D
   hold tile-to-top unload: worst slack 56.3 ps, from g_tile[3].u_tile/ul_data[18]$_SDFF_PP0_/QN to u_west_stage.u_stage.return_data[18]$_DFF_P_/D
   flat timing func ff: pass

All four runs pass. Worst slack in ps of each path class, against the DR-5
figures of the run above (top of commit 3fe993b, SPEF files read apart) and
against the new top with its files read apart at FF (the run that shows the
check failing, below):

.. list-table::
   :header-rows: 1

   * - paths
     - DR-5 record, SS
     - DR-5 record, FF
     - new top, apart, FF
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup, broadcast into tiles
     - +53.9 (all classes)
     - not judged
     - not judged
     - +149.1
     - not judged
     - +9,211.6
     - not judged
   * - setup, reset into tiles
     -
     -
     -
     - +232.0
     -
     - +9,294.5
     -
   * - setup, scan into tiles
     -
     -
     -
     - +233.4
     -
     - +4,677.5
     -
   * - setup, unload out of tiles
     - +128.9 (all classes)
     -
     -
     - +117.7
     -
     - +9,180.2
     -
   * - setup, scan out of tiles
     -
     -
     -
     - no path
     -
     - +4,539.6
     -
   * - hold, broadcast into tiles
     - +108.9 (all classes)
     - +34.0 (all classes)
     - +41.2
     - +114.1
     - +39.3
     - +114.1
     - +39.3
   * - hold, reset into tiles
     -
     -
     - +70.7
     - +153.4
     - +74.3
     - +153.4
     - +74.3
   * - hold, scan into tiles
     -
     -
     - +74.6
     - +174.6
     - +77.8
     - +174.6
     - +77.8
   * - hold, unload out of tiles
     - +121.9 (all classes)
     - +59.9 (all classes)
     - +47.4
     - +109.1
     - +56.3
     - +109.1
     - +56.3
   * - hold, scan out of tiles
     -
     -
     -
     - no path
     - no path
     - +213.7
     - +118.4
   * - setup, all paths
     - 0.0
     - +160.2
     - +167.0
     - +8.3
     - +166.6
     - +3,285.2
     - +4,716.2
   * - hold, all paths
     - +20.2
     - +6.5
     - +8.3
     - +16.3
     - +8.3
     - +16.3
     - +8.3

Joining the wires moves the hold at FF by a few ps either way: the clock
net into each tile gains its wire too, so the tile's registers are clocked
later, which takes 1.9 ps from the broadcast into the tiles and gives 8.9 ps
to the unload out of them. DR-5 holds on the new top with every net
annotated: the least hold across a tile's edge is +39.3 ps at FF, on the
broadcast token into tile 3, and the least setup is +117.7 ps at SS, on the
unload from tile 11. The new top holds 2,516 hold buffers against 6,366 in
the DR-5 record, and the tiles 21,440 (1,340 each). In `func` no path leaves
a tile through ``scan_out``, whose first register is a lockup latch that the
mode leaves out; `shift` times those hops.

The check was seen to fail on a bad input: the new top's SPEF with three
D_NETs taken out and the two files read apart, at FF in `func`
(build/flatsta/bad/flat_func_ff.rpt):

::

   MISS 3 drivers with loads but without parasitics, such as {u_centre.u_result_fifo.res_data\[1\]$_DFF_P_/QN} ...
   MISS 6156 drivers with some loads without parasitics, such as _16655_/Y _16664_/Y _16912_/Y _16921_/Y _17265_/Y
   MISS 4096 of 4096 loads in the tiles reached without wire delay, such as {g_tile[0].u_tile/input1765/A} ...
   flat timing func ff: 3 misses

Before the case analysis on ``scan_en`` was lifted in `shift`, the shift
runs gave four MISS lines, ``no path`` for every scan class.

Not run: the 14 dead repair buffers are still in the top, since the layout
scripts are not changed here, and the `func` runs were made before two edits
of the script that leave `func` alone (the parse of the partly annotated
list and the case analysis in `shift`). The tile-side wire of the nets out of
the tiles is joined as well, but no check tells it from a missing one, since
the top's loads were annotated either way. The runs took 7 to 8 minutes and
up to about 9 GB each in sta at 4 threads, on a machine shared with other runs.

Rebuilt levels
--------------

``make flat-timing-routed`` on the rebuilt top (run records top-cells and
top-ir, 35,841 cells) and the rebuilt tile (run record tile-hold, 26,507
cells), from build/sanderling_attn/route.v and route.spef and the tile's final
netlist and SPEF on all 16 instances. Reports and logs are
flat_MODE_CORNER.rpt and .log in build/checks/routed. All four runs pass.
Every driver with a load has its parasitics (477 drive nothing), and all
4,096 loads in the tiles on the top's nets have their wire. Worst slack in ps,
before (the runs above) and after:

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup, broadcast into tiles
     - +149.1, +133.8
     - not judged
     - +9,211.6, +9,196.3
     - not judged
   * - setup, reset into tiles
     - +232.0, +210.1
     - not judged
     - +9,294.5, +9,272.6
     - not judged
   * - setup, scan into tiles
     - +233.4, +233.0
     - not judged
     - +4,677.5, +4,663.3
     - not judged
   * - setup, unload out of tiles
     - +117.7, +197.4
     - not judged
     - +9,180.2, +9,259.9
     - not judged
   * - setup, scan out of tiles
     - no path
     - not judged
     - +4,539.6, +4,577.7
     - not judged
   * - hold, broadcast into tiles
     - +114.1, +118.9
     - +39.3, +41.6
     - +114.1, +118.9
     - +39.3, +41.6
   * - hold, reset into tiles
     - +153.4, +219.0
     - +74.3, +90.4
     - +153.4, +219.0
     - +74.3, +90.4
   * - hold, scan into tiles
     - +174.6, +162.1
     - +77.8, +71.4
     - +174.6, +162.1
     - +77.8, +71.4
   * - hold, unload out of tiles
     - +109.1, +80.6
     - +56.3, +41.4
     - +109.1, +80.6
     - +56.3, +41.4
   * - hold, scan out of tiles
     - no path
     - no path
     - +213.7, +182.1
     - +118.4, +109.4
   * - setup, all paths
     - +8.3, +11.1
     - +166.6, +130.2
     - +3,285.2, +3,218.7
     - +4,716.2, +4,716.7
   * - hold, all paths
     - +16.3, +22.1
     - +8.3, +7.7
     - +16.3, +22.1
     - +8.3, +7.7

The least hold across a tile's edge is +41.4 ps at FF, on the unload from
tile 12 into the east stage, and the least setup is +133.8 ps at SS, on the
key valid into tile 4. The unload lost hold and gained setup, and the
broadcast the reverse, in line with the rebuilt top's later mean register
arrival (354.4 ps at FF against 337.4 ps), which was not traced further. The
levels hold 2,270 hold buffers in the top and 9,168 in the tiles (573 each),
against 2,516 and 21,440. The check was not made to fail again on these
layouts.

Hold of scan_en in shift
------------------------

In `shift` the worst hold of all paths in the flat timing of release 1.2
(commit a06bf77) runs from the `scan_en` port into the scan enable of
`u_west_strip.rst_stage1_n`, -10.5 ps at FF and -11.3 ps at SS, and no check
judged it. The runs below are ``make flat-timing`` in `shift` at both corners
on copies of the release run's routed top (route.v, route.spef) and its
signed-off tile (final netlist and SPEF at each of the 16 instances), joined by
the target's own step. The runs before the change reproduce the release run's
reports line for line.

Two things leave the path unrepaired and read it low. The layout flow lifts
the case analysis on `scan_en` so that the scan paths are placed and
repaired, but it also sets a false path from the port in placement, clock
tree, global route and ECO, so its hold repair never sees paths from the port,
and sign-off holds the port constant in each mode. This check is the only one
that times them. The constraints also count the port from the register that
`at_mean_arrival` picks nearest the mean arrival of all registers, and in flat
timing that takes in the 126,944 registers of the tiles. The mean hardly
moves (357.7 ps against 359.0 ps for the top's 7,000 registers alone at FF,
595.4 ps against 594.8 ps at SS), but the register picked is clocked earlier
on the early side than the top register nearest the top's mean, by 3.3 ps at
FF and 15.6 ps at SS. Sign-off and the integration notes count the port from
the top's own registers. Counted that way the path still misses hold by
7.2 ps at FF, so the miss comes mostly from the flow never timing the path,
and only in part from the register that the constraints pick.

The integration notes now require `scan_en` to be held 40 ps after the mean
clock arrival (Integration notes, section "Port budgets and loads"),
where the derivation is given: the worse reading of the path (-11.3 ps) and
the 9.6 ps that the router's crosstalk estimate took from the top's hold
paths (run record bus-crosstalk) make about 21 ps, doubled because no repair
sees the path. The check takes the figure from ``FLAT_SCAN_EN_HOLD`` (40 by
default) and in `shift` times the worst hold path from the port as if it
changed that long after the early clock of the top register nearest the top's
mean, which is how sign-off counts every other port. It judges the path at
both corners and writes MISS when it falls below 0. The shift constraints are
not changed. Sign-off's locked port limits give every input in `shift` a
least delay of at most 0 (``input_ns = [0.0, 2.5]``), and by the command's
own description its sdc check holds the SDC's -min to that bound, so a -min
of 40 ps on `scan_en` would fail sign-off while changing none of its timing,
since the port is constant there. This was read, not run.

::

   scan_en reference: u_centre.u_value_delay.data_stage[8][103]$_DFF_P_/CLK, early clock 334.6 ps, the top's 7000 registers' mean 359.0 ps
   hold scan_en: worst slack 32.8 ps with the port held 40 ps, from scan_en to u_west_strip.rst_stage1_n$_DFF_P_/SE (-10.5 ps with it changing at 331.3 ps, as constrained)
   scan_en reference: u_centre.u_value_delay.data_stage[5][31]$_DFF_P_/CLK, early clock 555.7 ps, the top's 7000 registers' mean 594.8 ps
   hold scan_en: worst slack 44.3 ps with the port held 40 ps, from scan_en to u_west_strip.rst_stage1_n$_DFF_P_/SE (-11.3 ps with it changing at 540.1 ps, as constrained)

.. list-table:: Worst hold slack from `scan_en` in `shift` (ps), release 1.2 layout
   :header-rows: 1

   * - figure
     - before, FF
     - before, SS
     - after, FF
     - after, SS
   * - as constrained, the port changing at the picked register's clock
     - -10.5
     - -11.3
     - -10.5
     - -11.3
   * - the port changing at the top reference's clock
     - not reported
     - not reported
     - -7.2
     - +4.3
   * - the port held 40 ps, judged
     - not checked
     - not checked
     - +32.8
     - +44.3
   * - early clock of the picked register, and of the top reference
     - not reported
     - not reported
     - 331.3, 334.6
     - 540.1, 555.7

Every other line of the reports is unchanged, and both pass. The worst hold
of all paths still names the `scan_en` path at its constrained figure.

The check was seen to fail on a bad input. With ``FLAT_SCAN_EN_HOLD=0`` at
FF the port is judged as changing at the top reference's clock, and the report
names the miss, which the target's last step turns into a failure:

::

   MISS hold scan_en: worst slack -7.2 ps with the port held 0 ps, from scan_en to u_west_strip.rst_stage1_n$_DFF_P_/SE (-10.5 ps with it changing at 331.3 ps, as constrained)
   flat timing shift ff: 1 misses

Not run: `func`, which the change leaves alone since `scan_en` is constant
there, and sign-off, whose figures cannot move because its timing holds
`scan_en` constant in each mode and the constraints it reads change only by a
comment. The router's crosstalk estimate was not run on this path. The
top's hold arcs for `scan_en` in its Liberty models were not compared with
the requirement. The runs took about 12 minutes each in sta at 4 threads. The
first run after the change at FF was ended by the machine's memory limit and
was repeated.
