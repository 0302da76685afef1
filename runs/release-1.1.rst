Release 1.1
===========

The release run checked out commit a94a38a into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff
THREADS=4``. It rebuilt both levels from the RTL, wrote the hand-off views,
ran the whole sign-off of the tile and then of the top, and then the
project's own checks on the same databases, in 81 minutes 18 seconds, and
ended with status 0. ``signoff run signoff/NAME.toml --release`` then ran on
each level's databases of the release run, from a checkout of commit 38957df,
which adds the run records and the sign-off figures of runs/signoff.csv and
changes nothing that builds.

Since release 1.0, the tile's port budgets were set again from the routed top
(run record tile-budgets), the top's timing views are written with each gate
input timed alone (run record model-hold), the top has an ECO stage on its
routed database (run record top-eco), and the tile bench rewrites the query
scale between a key's quarters (run record bench-mutants).

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock was compared in both runs. The ``--release`` runs gave::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS
     - +28.9 ps
     - +26.8 ps
   * - hold
     - +8.5 ps (FF)
     - +8.1 ps
   * - static drop, VDD and VSS
     - 0.28%, 0.23% (at most 0.4%)
     - 2.49%, 2.47% (at most 2.6%)
   * - cells
     - 26,769
     - 36,432
   * - power at TT
     - 10.53 mW (tile bench, directed run)
     - 267.0 mW (engine bench, workload run)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - clock slew, sign-off's figure
     - 43.2 ps
     - 51.4 ps

The top's drop rose from 2.14% in release 1.0 to 2.49%, at the same place
(the north edge at x = 595.7 um) and at the same tile power, on the rebuilt
top; why it rose by 2.4 mV was not traced. It leaves 0.11% of the top's
share.

Own checks
----------

``make -k signoff-checks`` on the release databases, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile and top floorplan, tile constraints and supplies
     - pass
   * - scan flush of the tile and of the top with every tile (8 chains)
     - SCAN PASS, both
   * - four-state reset of the tile and the top, RTL and netlists
     - RESET PASS, all six
   * - SLVT share
     - 3.99% of 464,736 cells (tile 4.0%, top 3.9%), against at most 28%
   * - flat timing, func and shift at SS and FF, every net annotated
     - pass, all four; across a tile's edge hold +37.0 ps into the tiles and
       +46.3 ps out at FF, setup +152.1 and +213.6 ps at SS; all paths setup
       +19.2 ps at SS, hold +7.3 ps at FF
   * - IR of each level against its share and summed
     - VDD 0.28% + 2.49% = 2.77%, VSS 0.23% + 2.47% = 2.71%: pass
   * - views: LEF against GDS, netlist ports and die, Liberty pins, pin table
     - pass
   * - top model against flat timing, within 10 ps
     - pass at SS and FF; largest gap 3.9 ps (``scan_en`` setup at FF)
   * - tile budgets against flat timing at SS
     - pass: broadcast and reset 600.1 ps of 650, unload 476.4 of 550, scan
       in 650.7 of 700, scan out 563.1 of 600 and held to -3.5 ps against
       -25

::

   model against flat timing at ss, within 10 ps: pass
   model against flat timing at ff, within 10 ps: pass
   tile port budgets against flat timing at ss: pass

The working build, rebuilt from the same commits before the release run,
gave the same sign-off figures and the same reports of the two view
cross-checks, line for line.

Run apart from the release run, on the same layouts: the workload power
(run record power-workload, last section, 266.8 mW), the top's clock report
at TT (``make clock-top``: worst clock slew 52.2 ps against 60 ps, port
registers within -12.4 to +14.7 ps of the mean arrival) and the pictures
(``make figures``). Not run: the cell account of both levels.

Continuous integration (.ci/run with an empty HOME, from a clean clone of
commit 8d224a6, the release's records included) passed in 8 minutes 2
seconds.
