Release 1.0
===========

The release run checked out commit d9f7fc0 into an empty folder, with an
empty build folder, and ran ``make signoff THREADS=4``. It rebuilt both levels
from the RTL, wrote the hand-off views, ran the whole sign-off of the tile and
then of the top, and then the project's own checks on the same databases, in
82 minutes. ``signoff run signoff/NAME.toml --release`` then ran on each
level, from a checkout of the same commit beside the locked limits, on the
databases of the release run.

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the release run, because its folder has
no locked limits beside it. The two ``--release`` runs, which compare the
lock, gave::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure matched runs/signoff.csv within the record check's 2% (tile
setup +39.8 ps and hold +7.7 ps, top setup +29.9 ps and hold +7.3 ps, top
drop VDD 2.14% and VSS 2.08%).

Own checks
----------

``make -k signoff-checks`` on the release databases; ``make signoff`` ended
with status 2 because of the last item below.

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
     - 3.91% of 459,953 cells (tile 4.0%), against at most 28%
   * - flat timing, func and shift at SS and FF, every net annotated
     - pass, all four
   * - IR of each level against its share and summed
     - VDD 0.21% + 2.14% = 2.35%, VSS 0.20% + 2.08% = 2.28%: pass
   * - views: LEF against GDS, netlist ports and die, Liberty pins, pin table
     - pass
   * - top model against flat timing
     - FF pass; SS MISS at 9 `kv_` inputs (16.3 ps against 10 ps, pending)
   * - tile budgets against flat timing at SS
     - MISS on broadcast and reset in (610.4 ps against 575), scan in (650.3
       against 500) and scan out (562.8 against 500), pending; unload out
       475.8 against 550 passes

Not run in the release run: the workload power analysis (run record
power-workload, on the layouts before the tile's rebuild) and the cell
account. The top's clock report at TT, ``make clock-top``, ran afterwards on
the same layout (rebuilt bit for bit in the working build): worst clock slew
46.9 ps at a register against 60 ps, port registers within -11.6 to +11.7 ps
of the mean arrival.
