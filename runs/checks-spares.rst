Spare cell check
================

Targets ``make check-spares-tile`` and ``make check-spares-top``
(build/checks/spares_tile.log, spares_top.log), both run by ``make
check-spares`` and by the own checks of ``make signoff``. The script
checks/spares.tcl reads a level's database and holds its spare cells to the
plan of the floorplan chapter, section Spare cells: the kinds and counts of
every cluster, the cluster's tie net and what every spare pin is on, the
spare flops' scan enable, clock and chain, dont_touch and FIRM, the reach of
every kind and the clearance from the lane columns (tile) or from the
planned repeaters (top). Each fault is a line starting with MISS, and the
last line is ``spares check: PASS`` or ``spares check: FAIL``. The reach is
measured from every placed standard cell with a signal pin, less the spares,
taps, fill and decap, to the nearest spare of each kind, between cell
centres. Cells and spares go into buckets of 10 um, and either level is
checked in under a second.

The runs below read copies of the first databases with spares: the tile
after the ECO (final/attn_tile.odb) and placed, the top routed after its
ECO (route.odb) and placed, with the tile's columns.tsv for the lane column
sites. The variables SPARES_TILE_DATABASE, SPARES_TILE_COLUMNS and
SPARES_TOP_DATABASE pointed the targets at the copies.

.. list-table::
   :header-rows: 1

   * - database
     - clusters, spares
     - ties, flops, dont_touch, FIRM
     - cells measured
     - worst reach
     - clearance
     - result
   * - tile, after the ECO
     - 20, 380
     - all met
     - 28,642
     - 20.925 um (buf4)
     - 17 spares of cluster column c1 overlap lane column 6
     - FAIL, 17 misses
   * - tile, placed
     - 20, 380
     - all met
     - 25,522
     - 20.952 um (buf4)
     - the same 17 spares
     - FAIL, 17 misses
   * - top, routed after the ECO
     - 80, 1,520
     - all met
     - 27,527
     - 21.114 um (tiehi)
     - no overlap, 161 spares abut a repeater, 111 in their row and 153
       across a row boundary
     - FAIL, 290 misses
   * - top, placed
     - 80, 1,520
     - all met
     - 24,789
     - 21.114 um (tiehi)
     - as routed
     - FAIL, 290 misses

.. list-table:: Reach of each kind on the routed databases, limit 24 um
   :header-rows: 1

   * - kind
     - tile (um)
     - top (um)
   * - inv
     - 18.630
     - 18.711
   * - buf
     - 19.278
     - 19.548
   * - buf4
     - 20.925
     - 20.736
   * - nand2
     - 19.467
     - 20.007
   * - nor2
     - 19.575
     - 19.845
   * - aoi21
     - 20.520
     - 20.331
   * - oai21
     - 20.142
     - 20.817
   * - xor2
     - 20.331
     - 20.682
   * - xnor2
     - 20.196
     - 20.736
   * - flop
     - 19.386
     - 19.656
   * - tiehi
     - 20.520
     - 21.114
   * - tielo
     - 20.817
     - 21.060

Every tie, open output, spare flop connection and hold met the plan at both
levels. The spare flops' scan enable passes repair buffers and, in the tile,
for some of the tile's spare flops two rebuffering inverters, so the source
is traced through buffers and inverter pairs. Every spare flop's clock comes
from `clk` through the tree, ungated.
Two faults of placement remain:

::

   MISS spare_c1r0_inv_0 (26.136-26.352 um) overlaps lane column 6 (24.624-26.406 um)
   MISS spare_c2r2_inv_0 abuts repeater_far_4505 in its row
   MISS spare_c2r2_inv_0 abuts repeater_far_4507 across a row boundary

In the tile, 93 of the 186 flops of lane column 6 (lane 5) met a tap and
stand 0.432 um east of the others, so that column spans 24.624 to 26.406 um.
The slot of cluster column c1 starts at 26.101 um, and in each of its five
clusters three or four spares stand in the column's span, by up to 0.270 um.
The plan's margin of 0.1 um counts the column's own width and not the step
aside at a tap. In the top, the spares take the free site nearest their
cluster's centre, and a site beside a repeater is free. In 22 clusters of
the channel columns, most of them in rows 2 and 3, 161 spares touch a
repeater and none overlaps one. Both faults are for the spare placement to fix; this check was
not changed to pass them.

Placement fixed
---------------

The spare stage now keeps each lane column's whole span clear over the
core's height, taps' steps aside included, and keeps one site on either
side of each planned repeater and the rows above and below it free. The
tile and the top were then rebuilt from their placement on the working
build, and both checks pass:

::

   tile: cells measured: 28036, misses: 0, spares check: PASS
   narrowest x gap between a spare and a lane column: 0.108 um, spare_c0r0_inv_1 beside column 3 (10.800-12.150 um)
   top: repeaters: 6409, spares abutting a repeater in their row: 0, across a row boundary: 0
   top: misses: 0, spares check: PASS

.. list-table:: Worst reach on the rebuilt routed databases, limit 24 um
   :header-rows: 1

   * - level
     - worst kind
     - reach
     - farthest cell
   * - tile
     - tiehi
     - 20.547 um
     - `_25018_` at (0.216, 62.775) um, on the pin edge
   * - top
     - tiehi
     - 21.141 um
     - `rebuffer4447` at (720.954, 81.135) um, in the centre

Seen to fail
------------

A copy of the routed tile was given two faults by a short script: both nand2
spares of c1r2 destroyed, and the input of `spare_c2r3_inv_1` moved from its
tie net to a new net. The check named both, beside the 17 column misses:

::

   MISS c1r2: 0 nand2 spares, not 2
   MISS spare_c2r3_inv_1/A is on spare_fault_input, not the tie net
   misses: 19
   spares check: FAIL

The cluster's row reads 0 nand2 and 23 of 23 tied inputs, and c2r3 reads 26
of 27. The nand2 reach stayed at 19.467 um, since the neighbouring clusters
lie within it. On the same copy with ``SPARE_REACH=20``, seven kinds failed
their reach (buf4, aoi21, oai21, xor2, xnor2, tiehi, tielo), the worst
``MISS reach buf4: 13 cells farther than 20 um from the nearest buf4 spare``.
On the tile's scan database, which has no spares, the check gave ``MISS no
spare found`` and failed. The reach was compared with a search of every cell
against every spare for inv, buf4 and tielo on the routed tile, and for
nand2 on the copy with faults, and agreed exactly.

Hand-off table and cell account
-------------------------------

flow/spare_table.tcl, sourced by a small script on the routed tile, wrote
380 lines and a header (name, kind, cell, x_um, y_um, cluster, tie_nets),
and stopped with an error on the scan database. The level's final stages do
not source it yet.

The cell account now counts spares as a class of their own. On the same
copies (``make account`` with ACCOUNT_DIR, ACCOUNT_TILE_DIR and
ACCOUNT_TOP_DIR set):

.. list-table:: Cells of the routed tile added after the scan swap
   :header-rows: 1

   * - step
     - before
     - after
   * - spare
     -
     - 380
   * - other logic
     - 160
     -
   * - other inverter
     - 80
     -
   * - other buffer
     - 65
     - 5
   * - other flop
     - 40
     -
   * - tie
     - 40
     -

In the top, 240 spare buffers had counted among the repair buffers of
``route`` (net ``-``), and 176 ties stood for 16. The stage tables now carry
a column of spares (380 from place on in the tile, 1,520 in the top), and
the macro's total has a line of its own:

::

   cells                           top   tile   macro  against
   routed                        29047  29022  493399   +14.7%
   spares, routed                 1520    380    7600

``make signoff`` was not run. The check has not yet seen a database whose
spares pass the clearance at either level.
