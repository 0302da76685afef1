Release 1.2
===========

The release run checked out commit a06bf77 into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff
THREADS=4``. It rebuilt both levels from the RTL, wrote the hand-off views,
ran the whole sign-off of the tile and then of the top, and then the
project's own checks on the same databases, in 82 minutes 39 seconds, and
ended with status 0.
``signoff run signoff/NAME.toml --release`` then ran on each level's
databases of the release run. Commit a06bf77 holds the top's sign-off
figures in runs/signoff.csv, renewed by a whole sign-off of the working build
with ``--record``, since the new top moved them past the record check's 2%.
The routed top of the release run is the same file, byte for byte, as that of
the working build at commit 8f68e55, on which the records top-repeaters and
bus-crosstalk measured.

Since release 1.1, the top's long buses carry the repeaters that the
floorplan plans (run record top-repeaters), the layout tool's cure of nets
near the tiles is off from placement on, no scan chain starts on a stage
register, and the top's ECO repairs setup and hold up to margins of 30 and
10 ps. The tile and the testbench are unchanged.

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and the top's record were compared. The ``--release`` runs, from
the same checkout, gave::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration (.ci/run with an empty environment and HOME) passed
from a clean clone of a06bf77 in 10 minutes 50 seconds.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top, release 1.1
     - top, release 1.2
   * - setup at SS
     - +28.9 ps
     - +26.8 ps
     - +19.4 ps
   * - hold
     - +8.5 ps (FF)
     - +8.1 ps
     - +9.4 ps (FF)
   * - static drop, VDD and VSS
     - 0.28%, 0.23% (at most 0.4%)
     - 2.49%, 2.47%
     - 1.71%, 1.56% (at most 2.6%)
   * - cells
     - 26,769
     - 36,432
     - 28,136
   * - cell area
     - 4,883.6 um2
     - 6,040.9 um2
     - 4,388.6 um2
   * - power at TT
     - 10.53 mW (tile bench, directed run)
     - 267.0 mW (engine bench, workload run)
     - 260.8 mW
   * - clock slew at TT
     - 43.2 ps
     - 51.4 ps
     - 52.3 ps
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
     - 20 of 20

The top's worst setup, +19.4 ps, lies on the path from `scan_in[5]` at the
west end to `u_centre.u_stream_input.skid_key[20]`, the first register of
its chain in the centre, about 690 um away. The functional mode times it
with the port's 500 ps budget. Release 1.1 reached +26.8 ps with the cure's
buffers on that net, which the repeater plan leaves to repair, and the ECO
took it to +31.7 ps in the layout tool's own extraction, which reads it
12 ps better than sign-off's. The worst hold, +9.4 ps at FF, is a hop of the
value delay's scan chain.

Project's checks
----------------

Every check of ``make signoff-checks`` passed on the release run's
databases.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - flat timing, least hold at FF into and out of the tiles
     - +37.0 ps, +46.3 ps
     - +64.8 ps (broadcast into tile 12), +33.9 ps (unload from tile 3)
   * - flat timing, least setup at SS into and out of the tiles
     - +152.1 ps, +213.6 ps
     - +206.3 ps, +140.8 ps
   * - top model against flat timing, worst gap
     - 3.9 ps
     - 1.4 ps (`seq_busy` setup at SS)
   * - tile budgets, broadcast and reset of 650 ps
     - 600.1 ps
     - 431.6 ps
   * - unload of 550 ps
     - 476.4 ps
     - 548.1 ps (tile 10, `ul_data[123]`)
   * - scan in of 700 ps, scan out of 600 ps
     - 650.7 ps, 563.1 ps
     - 675.9 ps, 550.6 ps (least -6.0 ps against -25)
   * - drop of both levels, VDD and VSS
     - 2.77%, 2.71%
     - 1.98%, 1.79%
   * - SLVT share
     - 3.99%
     - 3.84% (top 1.4%)

The unload group is left 1.9 ps of its budget. The path runs from tile 10's
`ul_data[123]` through the repeater in its own channel and the spread
repeater in tile 9's channel, then through three cells that repair added
(INVx2, BUFx2, INVx1, 278 ps) where the merge turns back from its spread row
to the row of the centre's merge gate, whose other inputs come in their pins'
rows. Flat timing gives the same path +155.5 ps of setup, since the tile
uses less of the period than its budget allows. A stronger turn at the
centre's edge, by a repeater of the plan there, was not tried.

In `shift` the worst hold of all paths in flat timing is the `scan_en` port
into the scan enable of `u_west_strip.rst_stage1_n`, -10.5 ps at FF and
-11.3 ps at SS. The check lifts the case analysis on `scan_en` in that mode,
the port is held for the whole shift, and the path is off the paths across
the tiles' edges that the check judges. The same kind of figure read -10.4
and -11.4 ps on the placed top before (run record checks-flat-timing).

Workload power
--------------

``make power-workload THREADS=4`` on the working build of commit 8f68e55,
whose top is the release run's:

::

   mW                       dynamic  internal switching   leakage     total
   tile mean                 14.483     8.624     5.859    0.0414    14.525
   16 tiles                 231.731   137.988    93.743    0.6622   232.393
   top cells and wires       28.135    13.362    14.773    0.0448    28.180
   macro                    259.866   151.350   108.516    0.7070   260.573

   top repeaters: 6409 cells, 8.131 mW
   top buffers: 4593 cells, 4.139 mW
   top other: 17134 cells, 15.908 mW

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - macro
     - 266.8 mW
     - 260.6 mW
   * - 16 tiles
     - 232.4 mW
     - 232.4 mW
   * - top
     - 34.4 mW
     - 28.2 mW
   * - of the top, the plan's repeaters
     - none
     - 8.1 mW (29%)
   * - of the top, other buffers (repair, hold, clock)
     - not split
     - 4.1 mW (15%)

The top's SLVT share fell from 3.9% to 1.4% of its cells.

Not run
-------

The tile was rebuilt by the release run but not changed, and its figures are
those of release 1.1. The crosstalk estimate and coupled runs were measured
on the working build's copy of the same top, not on the release folder.
