Planned repeaters on the top's buses
====================================

Release 1.1 (commit a94a38a) routed the top with 36,432 cells against a
netlist of 14,390. ``make account`` on that layout, rebuilt at commit 1901d33
with the same scripts and the same result (setup +36.8 ps, hold +7.2 ps after
the ECO), traced 18,729 repair buffers to the nets into, over and out of the
tiles, 16,492 of them put in by the timed placement, whose cure of nets near
hardened blocks does the work of repeaters that the floorplan never planned.
This record follows the plan of the floorplan chapter (section Repeaters)
from its first try to the layout of commit 8f68e55.

Each try ran the top's stages from the scan database to global route on
copies of the stage scripts at 4 threads, in one to two minutes, and was
judged there on the router's estimate of violations, the hold buffers of the
clock-tree and global-route stages and the repair buffers beyond the plan
(``make account``). The routed tries ran on to the ECO, and sign-off's slack
and electrical checks (``signoff run --only slack,electrical``) read them.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - repeaters
     - cells at global route
     - repair buffers beyond the plan
     - hold buffers, tree and global route
     - router estimate
     - setup at SS, global route
   * - release 1.1
     - none
     - 36,432
     - 18,729 on tile buses
     - 1,566 and 1,109
     - 2,531
     - +27.0 ps
   * - 1. every second channel, cure on in placement
     - 2,299
     - 38,586
     - not counted
     - not counted
     - 4,209
     - -10.8 ps
   * - 2. the same, cure off from placement
     - 2,299
     - 28,477
     - not counted
     - 1,412 and 947
     - 11,228
     - -20.7 ps
   * - 3. as 2, with end gates kept in regions, bus registers sized up, passing buses spread
     - 2,299
     - 29,811
     - 2,960
     - 1,508 and 951
     - 2,320
     - -12.2 ps
   * - 4. as 3, placement estimates priced on M6 and M7
     - 2,299
     - 26,406
     - 2,926
     - 1,213 and 978
     - 9,439
     - -65.2 ps
   * - 5. as 3, timed placement keeping no repair
     - 2,299
     - 27,656
     - 3,994
     - 1,415 and 661
     - 28,752
     - -33.4 ps
   * - 6. every channel, source, return and merge buses spread
     - 5,897
     - 28,460
     - 841
     - 1,806 and 824
     - 1,096
     - -29.0 ps
   * - 7. every channel, nothing spread
     - 5,897
     - 27,800
     - 250
     - 1,592 and 747
     - 14,147 (will not route)
     - -39.1 ps
   * - 8. every channel, return buses spread
     - 5,897
     - 28,523
     - 457
     - 1,563 and 953
     - 8,232
     - -82.2 ps
   * - 9. every channel, return and merge buses spread
     - 5,897
     - 27,689
     - 597
     - 1,468 and 996
     - 656
     - -53.8 ps
   * - 10. as 9, a merge's first repeater in its pin's row
     - 5,897
     - not counted
     - not counted
     - not counted
     - 6,410
     - -72.6 ps
   * - 11. as 9, no chain starting on a stage register (c417467)
     - 5,897
     - 28,013
     - 583
     - 1,700 and 1,064
     - 670
     - -21.4 ps
   * - 12. as 11, a spread merge leaving its tile through a repeater in the tile's own channel (8f68e55)
     - 6,409
     - 28,019
     - 432
     - 1,538 and 887
     - 646
     - -67.5 ps

Tries 1 to 5 kept a reach of two channel pitches and tries 6 to 12 one. The
setup figures at global route are those of the scan inputs' first hops,
which every try but 4 has as its worst paths, and which the ECO repairs.

Causes and fixes
----------------

*The cure.* With the layout tool's cure left on in placement (try 1), the
placement added 12,438 buffers beside the planned repeaters. It is off from
placement on in every later try, and the repeaters do its work.

*Ends of unknown place.* In try 2 the centre's merge of the four returns, a
gate that belongs to no region, was placed between the last repeaters of the
two sides, 412 um from the east one, and the east return missed setup by
20.7 ps. The plan takes such a gate at the facing edge of the region that
feeds or loads it, and the repeater stage now keeps it in that region (650
gates). Stage and return registers that drive a repeated bus are sized to
SDFHx4 (286), because SDFHx1 registers drew slew buffers at their outputs.

*Reach.* At two pitches, the slew limit broke on 1,557 planned segments under
placement estimates (996 from tile outputs, 483 from repeaters that turned to
a spread row, 133 from registers), and repair added 2,960 buffers on the
planned buses. Pricing placement on M6 and M7 (try 4) or keeping no repair
from timed placement (try 5) did not lower that count, and both crowded the
global routes (9,439 and 28,752 estimated violations). At one pitch, 80
segments broke it, and the count beyond the plan fell to 250 to 841.

*Rows.* With every bus in its pins' rows (try 7), the unload rows over the
tiles next to the centre carried the merges of three tiles and the far
return, and the router's estimate read 14,147 violations. Spreading the
return alone (try 8) left 8,232; spreading the source buses as well (try 6)
routed but pulled the centre's sources and value delay apart, and hold at
the tree rose to 1,806. Spreading the return and the merges into the centre
(try 9) read 656.

*Scan inputs.* The routed try 9 signed off with setup +17.3 ps after the ECO:
the worst path ran from `scan_in[7]` at the west end to a near stage register
in the centre, which the tree clocks with the tiles, about 90 ps before the
top's other registers. The stitch now puts the first other register of a
chain first (try 11), and the worst setup at sign-off became +27.2 ps.

*Unload budget.* On the routed try 11 the tile budget cross-check failed:
the merge from tile 11 to the east near stage took 548.9 ps of the 550 ps
`ul_data` budget, and the least external delay of the same group read
-5.1 ps against the tile's 0 ps. The merge turned to its spread row on its
first segment, which the tile's output drives, and repair had put three
slew buffers there (BUFx5, BUFx2, BUFx2) ahead of the first repeater. A
spread merge now leaves its tile through a repeater in the tile's own
channel, in the pin's row (try 12, 512 more repeaters), and the buffers
beyond the plan fell from 583 to 432.

*ECO.* The ECO repairs setup and hold up to 30 and 10 ps, then slew with a
margin of 20%, and then hold once more with plain buffers. In try 9 its hold
repair had sized the port buffer of `scan_out[7]`, 90 um from its pin, into
an HB1, whose routed slew read 329 ps where the global routes that the repair
sees had read less.

Current at the worst drop spot
------------------------------

Release 1.1's worst static drop lay at the north edge of tile 6's channel,
x = 595.7 um, with 0.11% of the top's 2.6% share left (run record top-ir).
Before the sites were fixed, each channel's repeaters were priced at the mean
power of release 1.1's buffers in that channel, 1.38 uW (2.013 mW over 1,463
buffers), against the buffer power that release 1.1 drew in the same
channel. The powers are those that sign-off's ir step of the release 1.1
layout gave its solver, summed by checks/channel_power.py:

.. list-table::
   :header-rows: 1

   * - channel of tile
     - release 1.1 buffers (mW)
     - planned repeaters
     - their estimate (mW)
   * - 1, 14
     - 0.721, 0.668
     - 385, 379
     - 0.53, 0.52
   * - 2, 13
     - 0.666, 0.611
     - 515, 509
     - 0.71, 0.70
   * - 4, 11
     - 1.170, 1.133
     - 518, 513
     - 0.71, 0.71
   * - 5, 10
     - 1.953, 1.834
     - 897, 892
     - 1.23, 1.23
   * - 6, 9
     - 2.013, 1.786
     - 899, 894
     - 1.24, 1.23

Every channel at the drop spot's end of the die stays below release 1.1's
power, tile 6's channel by 0.78 mW (the counts are those of the plan of
commit 8f68e55). Only the channels of tiles 2 and 13, in
the far halves, go over, by 0.04 and 0.09 mW.

On the routed layout of commit 8f68e55, sign-off's ir step gave tile 6's
channel 1.388 mW of repeaters and 0.070 mW of other buffers, against 2.013 mW
of buffers in release 1.1, and the 12 um of die around x = 595.7 um 0.908 mW
against 1.492 mW. The top's worst drop fell from 2.49% to 1.71% (VDD) and
from 2.47% to 1.56% (VSS), and its worst place moved to over tiles 9 and 4
(run record release-1.2).

Results
-------

The layout of commit 8f68e55 (try 12), from ``make handoff THREADS=4``, and
``make account``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 8f68e55
   * - top cells, placed
     - 34,291
     - 25,369
   * - top cells, routed
     - 36,432
     - 28,136
   * - cells at 16 tiles, routed
     - 464,736
     - 456,440
   * - planned repeaters
     - none
     - 6,409
   * - repair buffers beyond the plan on the planned buses
     - (18,729 on tile buses, no plan)
     - 432, 6.7% of the plan
   * - other repair buffers (ports, centre, scan and unplanned tile nets)
     - (included above)
     - 1,161
   * - hold buffers, tree, global route, ECO
     - 1,566, 1,109, 0
     - 1,538, 887, 117
   * - clock buffers
     - 421
     - 458
   * - router estimate at global route
     - 2,531 violations
     - 646 violations
   * - router violations, routed
     - 0
     - 0

.. code-block:: text

   repeaters of the plan in route, by bus class
     class   repeaters
     far          1008
     merge        2048
     near         1008
     other          22
     return        771
     source       1552
     all          6409

   repair buffers of route on the planned buses, beyond the plan, by the net they serve
     net         buffers
     from_tile       277
     into_tile        10
     over_tiles      143
     port              2
     all             432

   hold buffers of route by path class
     path      buffers  repeaters  place   cts  grt  route  paths
     port          718          0      0   642   76      0    522
     scan_hop     1353          0      0   697  546    110   1119
     other         471          0      0   199  265      7    445
     all          2542          0      0  1538  887    117   2086

The whole sign-off of this layout, the project's checks and the workload
power are in run record release-1.2.

The layout tool's cure stays off from placement on. With the buses repeated,
its buffers only doubled the repeaters (try 1), and sign-off times no
crosstalk, whose estimate on this layout is in run record bus-crosstalk.

Two small scripts came with the plan. flow/top/repeater_spacing.py prints the
derivation of the floorplan chapter and stopped with an error on a Liberty
file that does not exist. checks/channel_power.py sums sign-off's instance
powers by channel; in its first form it read the escaped names of sign-off's
list as they stand, found no power for 7,047 placed cells and stopped with
status 1, as it must on a cell without power.

Not met or not run
------------------

* Across tries 6 to 12 the tree stage's hold buffers ranged from 1,468 to
  1,806 with the same plan and reach, so a single try does not separate the
  plan from the spread of the tree.
* Tries were judged by one placement seed each, and the tries that were not
  routed were not read by sign-off.
* The layout tool's own timing at global route reads the scan inputs' first
  hops 67.5 ps short before the repair of the later stages. After the ECO
  its worst setup is +31.7 ps.
