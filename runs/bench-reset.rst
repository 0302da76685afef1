Reset runs of both benches
==========================

The engine has one reset, `rst_n`, with a minimum length of one cycle. Its
tests are the reset runs of the two benches, ``+test=reset`` in each, and the
four-state checks of run record checks-reset.

Before this record, the engine bench's first reset lasted eight cycles, and
its later one-cycle resets came in the unload, with the sink stopped and in
the tail, never while a pass end was on its way to the unload. The tile bench
stopped its unload reads before each reset and emptied the broadcast one cycle
before the tile's flops cleared, whereas the top's own stages leave reset on
the same edge as the tile. A tile that took a beat or a read while its reset
register was low went unseen, and so did three of the resets that the
four-state check of the top cannot judge.

Changes
-------

* Engine bench ``+test=reset`` starts with a one-cycle reset, and adds a
  one-cycle reset in each of the 32 cycles from the last value beat of a
  one-block pass to its first result beat, each followed by a new series
  offered as soon as `kv_ready` rises.
* Tile bench ``+test=reset`` keeps its eight resets in mid-traffic and adds
  six during unload reads. In those the broadcast keeps presenting beats and
  the read of the cycle in which the tile's reset register is low, and that
  read must return 0. The first beat after each reset is a QLOAD beat for the
  tile on every other turn, as before.
* ``make engine-random-start`` and ``make tile-random-start`` build each bench
  with every register and uninitialised variable from the seed's random bits,
  and run ``+test=reset`` from three random starts. Sign-off's gate-level
  check repeats every bench run from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - engine ``+test=reset``
     - 4,478 cycles, 5 passes, 1,400 result beats
     - 11,953 cycles, 6 passes, 1,673 result beats, 32 more resets
   * - tile ``+test=reset +seed=1``
     - 2,407 cycles, 8 passes checked, 32 lost to reset
     - 4,833 cycles, 13 passes checked, 57 lost to reset
   * - tile ``+test=reset +seed=2 +junk=1``
     - 2,471 cycles, 8 passes checked, 32 lost to reset
     - 5,025 cycles, 13 passes checked, 57 lost to reset
   * - ``make engine-random-start``, ``make tile-random-start``
     - no such runs
     - pass, seeds 1 to 3

Every run passes on the RTL, in Verilator and in sign-off's bench check of
both levels (build/benchfix-signoff-tile-bench and
build/benchfix-signoff-top-bench, 15 of 15 items each). Sign-off gives the
12 runs 8.5 s of simulation at the top and 1.0 s at the tile.

Removed resets
--------------

Of the 19 resets that passed every check and run when removed alone, the new
runs catch three. Without the tile's input valid and unload select reset, the
read presented while the tile is in reset came back with bank data:

.. code-block:: text

   MISS reset cycle 4409: ul_data expected 0 after an unselected request, seen 000000ecffffff4f0000af30000000d0
   reset: 4833 cycles, 13 passes checked, 57 lost to reset, 289 result beats, ... 6 misses

Without the reset of the value delay's valid stages or of the unload's end
event, a pass end in flight at the reset started an unload after it, and its
beats came out ahead of the next pass's:

.. code-block:: text

   error: cycle 4695: result of pass 12 tile 0 beat 0 at edge 4696: expected 000000384ffff7900000001e000000c30 seen 000010800ffffd400fffff2400000002c

The benches before these changes passed on all three copies. The other 16,
and why no test at the ports can show them, are listed in run record
checks-reset.

Not run
-------

Sign-off's gate-level check was not repeated after these changes, so the
one-cycle first reset of the engine's reset run is not yet seen on netlists
from random starts.
