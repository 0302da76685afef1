Top cell growth and hold buffers
================================

The routed top of run record top-signoff held 51,784 cells for a netlist of
14,390. The cell account (run record cells-account) traced 28,079 of the
added cells to buffers on nets into, over and out of the tiles, 17,873 of them
put in by the timed global placement and 10,593 at global route, and found
that no Liberty limit asked for them: the placed top broke 225 slew, load and
fanout limits before any repair, 9 of them at tile pins, and the tile's views
allow the kit's 320 ps of slew and 92 fF of load. The layout tool cures by
default every net into or over a hardened block that a switching neighbour
could slow, and sign-off times no crosstalk. The hold buffers were mostly on
scan hops (4,134), because the chains were dealt flop by flop, so that
neighbours in a chain stood 16 flops apart under different clock gates or
leaf buffers.

Fixes
-----

* Global route sources the layout tool's hook, which turns the crosstalk cure
  off (tools/README.rst). Repair at global route then added 20 buffers where
  it had added 10,593.
* The top's chains are stitched by clock gate in blocks of about 50 flops
  (floorplan chapter, Scan). Every chain still starts at the west end, next
  to the scan ports.
* Hold repair may use the kit's hold cells (HB1xp67 to HB4xp67), which the
  kit's dont-use pattern for fractional cells otherwise bars, so one delay
  cell can stand for a chain of buffers.

Results
-------

``make views-top gds-top THREADS=4`` on commit ac49981, from the power grid
on, in 2 minutes 18 seconds. Counts are from ``make account`` (taps, end caps
and fill left out).

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-signoff, 3fe993b)
     - after (ac49981)
   * - placed
     - 34,363
     - 34,106
   * - after the clock tree and repair
     - 39,415
     - 35,521
   * - after global route and repair
     - 51,745
     - 36,355
   * - routed
     - 51,745 (51,784 with ties)
     - 36,355
   * - hold buffers
     - 6,366
     - 2,516
   * - of these on scan hops
     - 4,134
     - 1,033
   * - repair buffers
     - 30,551
     - 18,618
   * - centre region full, routed
     - 75.4%
     - 64.8%
   * - setup at SS, routed, extracted
     - 0 (lockup latches borrow)
     - +6.0 ps
   * - hold at FF, routed, extracted
     - +6.5 ps
     - +8.3 ps
   * - router violations
     - 0
     - 0
   * - clock slew at TT, worst register (``make clock-top``)
     - 54.5 ps
     - 48.3 ps

A run of the sign-off command's structure, equiv, electrical, slack, lvs and
clocks checks on this layout passed all six::

   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  clocks       10 of 10 items passed, 268 s

Tried and not taken
-------------------

Each was run from the scan database to global route on copies of the stage
scripts (4 threads).

.. list-table::
   :header-rows: 1

   * - try
     - cells at global route
     - setup at SS, global route
     - why not taken
   * - crosstalk cure off from placement on
     - 33,062
     - -204 ps
     - the unload returns from the stages into the centre (about 350 um)
       get slow edges; the placement's cure buffers were doing the work of
       repeaters on them
   * - the same with 2,988 planned repeaters on the broadcast (BUFx4 in each
       further tile's channel, in the row of the pin)
     - not counted
     - -158 ps
     - the returns and source buses still miss, and the router's estimate
       read 16,788 violations; the repeaters also raised the tree stage's hold
       buffers from 3,435 to 6,069
   * - the same, with a 50% slew margin in every design repair
     - not counted
     - -119 ps (without the repeaters -112 ps)
     - the returns still miss after the incremental route
   * - timed placement without kept repairs
     - not counted
     - -
     - repair after placement added 14,740 buffers, 8,060 without the cure,
       and the channels beside the stages overflowed at global route
   * - chains in sixteen contiguous runs
     - not counted
     - -253 ps
     - chains that start in the centre reach their first flop from the west
       scan ports across half the die

Not done
--------

Planned repeaters on every long bus (broadcast, unload, return and source),
which the failed tries show the placement's buffers now stand in for, were not
built. The rest of the top's repair buffers (18,618) remain on those buses.
