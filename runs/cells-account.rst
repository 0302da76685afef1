Cell account of both levels
===========================

Target ``make account THREADS=2`` with the account include, tables in
build/cellacct/account (sanderling_attn.txt, attn_tile.txt, one table and log
a stage). The account reads every stage database of a level, takes the
scan-swapped netlist as the reference, and names each added cell by the step
that made it, by the stage that first holds it and, for buffers, by the net
it serves after the buffers on that net are traced back to their source and
on to their loads. Hold buffers are classed by the path that they lengthen,
with the start of the shortest path to each endpoint taken from timing at FF
on the last stage's parasitics. Taps, end caps, fillers and the tiles
themselves are left out of every count. Ties are counted and listed.

Counts
------

.. list-table::
   :header-rows: 1

   * - stage
     - top
     - tile
   * - synthesis
     - 14,390
     - 23,974
   * - placed
     - 34,363
     - 25,666
   * - clock tree and repair
     - 39,415
     - 26,559
   * - global route and repair
     - 51,745
     - 26,976
   * - routed
     - 51,745
     - 26,976
   * - after the ECO
     -
     - 27,365

The top's rows hold 12,872 taps and end caps, because every row segment
between two tiles ends in caps of its own. At 16 tiles the levels come to
489,585 cells.

.. list-table:: Cells added after the scan swap, by step
   :header-rows: 1

   * - step
     - top
     - of these, stage
     - tile
     - of these, stage
   * - buffers during timed global placement
     - 17,873
     - placement
     - 1,338
     - 902 placement, 436 later
   * - slew and load buffers
     - 11,021
     - 10,374 global route
     - 2
     -
   * - long-wire buffers
     - 1,263
     - 1,042 placement
     -
     -
   * - hold buffers
     - 6,366
     - 4,624 tree, 1,742 global route
     - 1,340
     - 549 tree, 402 global route, 389 ECO
   * - clock buffers
     - 413
     - tree
     - 276
     - tree
   * - port buffers
     - 394
     - placement
     - 389
     - placement
   * - rebuilt logic
     - 5
     -
     - 425
     - 361 tree
   * - ties, lockup latches
     - 16, 16
     -
     -
     -

Resizing changed 996 of the top's synthesized cells (637 in threshold only)
and 2,370 of the tile's (1,826 in threshold only), and added no cell.

Repair buffers of the top
-------------------------

Of the top's 30,551 repair buffers, 28,079 serve nets that reach or cross a
tile.

.. list-table::
   :header-rows: 1

   * - net served
     - buffers
   * - into a tile's pins
     - 12,334
   * - over tiles, no tile pin
     - 8,556
   * - out of a tile's pins
     - 7,189
   * - inside the centre
     - 1,360
   * - ports (394 port buffers among them)
     - 757
   * - in the channels and stage regions
     - 355

23,167 of them sit on nets that cross three or four tiles, the runs from the
centre to the halfway stages and on to the far tiles. Liberty limits explain
few of them. On a placed top saved ahead of its first repair, placement
estimates at SS broke 225 limits outside the clock net, which has no tree at
that point:

::

   limit            library          net  pins
   capacitance          kit    into_tile     7
   capacitance          kit   over_tiles    30
   slew          block view    into_tile     9
   slew                 kit    into_tile    32
   slew                 kit   over_tiles   124
   slew                 kit         port    20
   slew                 kit  tile_margin     3

The tile's SS view sets a max_transition of about 320 ps on every input, the
same as the kit's cells, and 92.16 fF of max_capacitance on every output, so
the tile's own view is tighter than the kit nowhere. The buffers of the
global-route repair come from the layout tool's own cure of nets into and
over hardened blocks, which no limit of the specification or of sign-off asks
for. With that cure turned off (a tool setting, kept with the tools), the same
repair found 9 nets near a Liberty limit and added 8 buffers.

.. list-table:: Global-route stage repeated from the same clock-tree database
   :header-rows: 1

   * - figure
     - as built
     - cure off at global route
     - cure off from placement on
   * - cells after global-route repair
     - 51,745
     - 40,803
     - 33,062
   * - buffers of the global-route repair
     - 10,593
     - 8
     - 2,535
   * - setup worst slack at SS after repair
     - -15.9 ps
     - +10.4 ps
     - -204.0 ps
   * - hold worst slack at FF
     - +8.8 ps
     - +8.7 ps
     - +5.7 ps
   * - slew, load and fanout violations
     - 0
     - 0
     - not read
   * - routing verdict of the repaired database
     - unlikely to close, 14% over capacity
     - will route, 3% over 100%
     - unlikely to close, 17% over capacity

The first column is the stage log and summary of the database in
build/sanderling_attn. The global route record gives other figures (10,651
buffers, -26.4 ps) for an earlier run, and that database was later routed
with no violation.

With the cure off from placement on, the buffers of timed placement fell
from 17,873 to 9,192, but the unload return from the east stage to the
centre merge then missed by 204 ps on a chain of small inverters, and the
global route overflowed. The buffers of timed placement do the work of the
repeaters that the buses lack, so the cure can go at global route at once
and at placement only once the buses have planned repeaters. The
experiments ran at two threads in build/cellacct (noise0, noise0_chain), so
their figures are estimates of a rebuild.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - level and path
     - buffers
     - paths
     - buffers a path (median, most)
   * - top, scan hop
     - 4,134
     - 3,220
     - 1, 4
   * - top, port
     - 1,647
     - 493
     - 3, 8
   * - top, other
     - 585
     - 1,104
     - 1, 4
   * - tile, port
     - 478
     - 254
     - 2, 4
   * - tile, other
     - 673
     - 673
     - 1, 1
   * - tile, scan hop
     - 189
     - 187
     - 1, 2

No hold buffer lies on a lockup hop, between two chains of a tile, or between
a stage register and a tile pin in either direction.

Of the top's scan hops with hold buffers, 1,916 join flops under different
clock gates (2,547 buffers) and 1,298 join ungated flops (1,581), against 6
under one gate. The top deals its flops to the eight chains in turn along a
serpentine, so two neighbours on a chain lie about eight flops apart and
often on different leaves. The top's own registers are clocked from 278 to
369 ps at FF, and a hop from a near stage's return register (301 ps) into an
entry of the output FIFO (360 ps) took two buffers.

The top's port paths are the stream inputs into the skid and head
registers. The inputs count from 318 ps at FF, and those registers are
clocked from 332 to 367 ps (355 ps on average). Moving their clock earlier
would not help, because the paths out of them have only 8.6 ps of hold
slack. The top's other paths are mostly output FIFO entries and value
delay stages, fed from registers with an earlier clock.

The tile's port paths run from every broadcast input to its input register,
two buffers each, because the tile's constraints let inputs change at the
mean clock arrival, 15 to 23 ps before those registers are clocked. At the top
every tile input comes from a stage register clocked with the tile's own
registers and through the M6 bus. The tile's other paths are the copies of
the accumulators into the result bank, one buffer each. On one such path at
FF the result bank's gated branch is clocked at 136.7 ps and the
accumulator row's at 118.1 ps, while the copy has 666 ps of setup slack at SS
and the result bank's outputs 207 ps.

Causes and estimated savings
----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix at the cause
     - cells saved (estimate)
   * - top, global-route buffers
     - the layout tool's cure of nets into and over tiles
     - the tool setting from global route on
     - 10,585 (measured)
   * - top, buffers of timed placement
     - the same cure, doing the work of bus repeaters
     - planned repeaters on the broadcast and unload buses, then the
       setting from placement on
     - about 14,800 (19,553 less about 4,700 planned)
   * - top, scan hops
     - chains dealt in turn across clock gates and leaves
     - stitch by clock gate and place, as the tile does
     - about 3,400 (the tile's order cut its hops' buffers by 83%)
   * - top, port paths
     - chains of three or more buffers on stream inputs
     - free the kit's delay cells (HB1xp67 to HB4xp67) for hold repair
     - about 500
   * - top, other paths
     - 91 ps of spread in the top's register clock arrivals
     - the tree, with the top's registers within its skew bound
     - most of 585
   * - tile, port paths
     - minimum input delay 0 at the mean arrival
     - a minimum input delay from the top's shortest arrival at the tile
       pins, checked by flat timing
     - 250 to 478 a tile, 4,000 to 7,600 in all
   * - tile, result bank copies
     - result bank's gated branch about 18 ps late
     - clock the result bank's gate about 20 ps earlier
     - about 650 a tile, 10,400 in all
   * - tile, scan hops
     - 103 of 187 between ungated flops
     - not pursued
     - under 190 a tile

Not run
-------

None of the fixes was built or signed off. The experiments repeated only the
global-route stage and the stages before it at two threads, and the cure-off
database was not detail-routed or extracted. The port registers' and result
bank's clock arrivals were read on single paths. The tile's minimum input
delay was not derived, and flat timing was not run after any change.

Repairs aimed at the crosstalk estimate
---------------------------------------

On the layout of commit 17016ae the repairs of the tile's global route and
of both levels' ECO aim at the router's estimate of crosstalk
(`XTALK_REPAIR` = 1). Where the flow ran with that setting, the account
counts the cells that those stages add or resize as a class of its own,
beside the plan's repeaters. On the top that is the ECO, which writes
route.odb from detail_route.odb, so detail_route is now one of the top's
stages. On the tile it is the global route and the ECO. A cell counts once,
at the first of those stages that adds or resizes it, and only if the last
stage still holds it. The names of the added cells are written beside the
tables (top-crosstalk.cells, tile-crosstalk.cells), so that the workload
power can count them too, and the account ends with the macro's totals at
`TILES` tiles against the specification's size.

``make account THREADS=4`` ran on the working build of commit 17016ae,
built at 4 threads, and on the release 1.2 build of commit a06bf77, each with
`ACCOUNT_DIR` in a folder of its own outside the build. On release 1.2 it ran
with `XTALK_REPAIR` = 0, which reproduced the tables of run record
top-repeaters, and once more with 1, which counts the same stages of a flow
whose repairs time as sign-off does. That second run is the column "same
stages" below.

.. list-table:: Cells, release 1.2 against commit 17016ae
   :header-rows: 1

   * - figure
     - release 1.2 (a06bf77)
     - 17016ae
   * - top, placed
     - 25,369
     - 24,831
   * - top, routed
     - 28,136
     - 27,452
   * - tile, placed
     - 25,519
     - 25,520
   * - tile, routed
     - 26,769
     - 28,620
   * - 16 tiles and the top, placed
     - 433,673 (+0.9% on 430,000)
     - 433,151 (+0.7%)
   * - 16 tiles and the top, routed
     - 456,440 (+6.1%)
     - 485,372 (+12.9%)
   * - planned repeaters
     - 6,409
     - 6,409
   * - repair buffers beyond the plan
     - 432
     - 450, 25 of them from the top's ECO
   * - hold buffers, top and tile
     - 2,542 and 683
     - 2,416 and 1,800

.. list-table:: Cells that the crosstalk repairs added or resized, and the same stages of release 1.2
   :header-rows: 1

   * - cells
     - same stages, release 1.2
     - 17016ae
   * - top ECO, hold buffers added
     - 117
     - 526
   * - top ECO, resized
     - 10
     - 322 (205 drive, 117 threshold only)
   * - tile global route, added
     - 527 (474 hold buffers)
     - 1,921 (1,054 hold buffers, 860 buffers, 7 other)
   * - tile global route, resized
     - 1,418
     - 3,699
   * - tile ECO, added
     - 0 (nothing to repair)
     - 508 hold buffers
   * - tile ECO, resized beyond the global route's
     - 0
     - 6
   * - at 16 tiles, added
     - 8,549
     - 39,390
   * - at 16 tiles, resized
     - 22,698
     - 59,602

::

   repairs aimed at the crosstalk estimate, cells of eco that grt, eco added or resized
     cells                     grt  eco  total
     added, hold buffers      1054  508   1562
     added, buffers            860    0    860
     added, other cells          7    0      7
     resized, threshold only  2141    0   2141
     resized, drive           1558    6   1564
     all                      5620  514   6134

   cells of the macro at 16 tiles, against the specification's 430000
     cells                           top   tile   macro  against
     placed                        24831  25520  433151    +0.7%
     routed                        27452  28620  485372   +12.9%
     added by crosstalk repairs      526   2429   39390
     resized by crosstalk repairs    322   3705   59602

The tile grows by 1,851 routed cells, and at 16 tiles that is 29,616 cells,
more than the whole macro's growth of 28,932. The cure's tile stages add
1,902 cells more than the same stages of release 1.2. Most are hold
buffers (1,562 against 474), because the estimate's early edges are met
only by hold buffers, and the rest are slew and length buffers of the
global route (586 and 79, where release 1.2 added none). The global route's resizing also
moved about 1,085 cells to SLVT (the tile's SLVT cells went from 1,198 to
2,460, where release 1.2's repair took them from 1,476 to 1,070). The
tile's share of SLVT cells is 8.4%, within the specification's 28%.

The top is 684 cells smaller. Of the cells that the routed top keeps, timed
placement and the clock tree added 437 and 189 fewer than in release 1.2, and its ECO added 526 hold buffers
(408 on scan hops) and resized 322 cells. Only 25 of the buffers beyond the
plan come from the ECO, so the plan's repeaters still carry the buses.

The routed macro is now 12.9% above the specification's size, against 6.1%
in release 1.2. The placed size is unchanged, since the cure acts only after
the clock tree.

Not run on this layout: sign-off and the ECO without the estimate. A
tile stage's repairs under the estimate cannot be split into what the
estimate asked for and what repair timed as sign-off would have made, so
the release 1.2 column stands in for the second, from a layout with other
placement and a top 684 cells larger. Hold paths were classed from timing
at FF on the routed SPEF, without the estimate.
