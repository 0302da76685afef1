Tile port budgets
=================

Flat timing of release 1.0 at SS showed the top taking more of the cycle at
the tiles' pins than the tile's constraints left it: broadcast and reset
610.4 ps against 575, `scan_in` 650.3 against 500 and `scan_out` 562.8
against 500 (`ul_data` 475.8 against 550 passed). Every path across the edge
met setup, so the split, not the paths, was off.

Cause
-----

The top's side was planned at about 362 ps for an input. The routed top
clocks its channel registers after the tiles' registers for hold, and repair
buffers drive the channel (a broadcast bit into tile 0 went through six of
them, about 310 ps). A chain's `scan_in` starts at the top's own `scan_in`
port with its 500 ps budget. The tile's side was padded for hold: its worst
broadcast path ran through its port buffer, resized to an HB2xp67 by hold
repair (141 ps at SS into 10.4 fF), and one more hold cell (82 ps).

Fix
---

The budgets of the Constraints chapter were set from the top's release
figures with about 40 ps to spare: broadcast and reset 650 ps, `scan_in`
700 ps, `scan_out` 600 ps, `ul_data` 550 ps. `scan_en` keeps 500 ps: a first
try gave it 675 with `scan_in`, and the tile then missed setup by 98.4 ps at
the clock tree stage, since `scan_en` reaches every scan flop and clock gate
while the layout leaves it free.

With the new budgets alone, placement changed and the clock tree put the
pending set of value scales earlier than the active set, which copies it
through no logic: hold repair put about 340 buffers on that copy, and the
tile grew to 27,227 cells. The pending set's clock gate is now clocked one
BUFx3 late after the tree, as the accumulators' gates are. A try that kept the
port buffers out of hold repair (dont-touch around it) gave the same port
figures and more cells, and was dropped.

Results
-------

Tile flow to the final database, then the tile's own port paths at SS from
the final SPEF, each group's worst port. "Needs" is 907.5 ps less the budget
less the slack.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - budgets alone
     - budgets and pending clock
   * - cells
     - 26,507
     - 27,227
     - 26,769
   * - hold cells
     - 573
     - 1,244
     - 683
   * - setup, hold at FF (final)
     - +32.8, +8.1 ps
     - +35.1, +11.5 ps
     - +35.6, +8.8 ps
   * - ECO
     - 432 hold buffers
     - 472 hold buffers
     - nothing to repair
   * - broadcast needs (limit)
     - 277.0 (332.5) ps
     - 223.6 (257.5) ps
     - 227.1 (257.5) ps
   * - `scan_in` needs (limit)
     - 234.8 (407.5) ps
     - 170.2 (207.5) ps
     - 164.4 (207.5) ps
   * - `scan_out` needs (limit)
     - 254.3 (407.5) ps
     - 253.3 (307.5) ps
     - 241.8 (307.5) ps
   * - `ul_data` needs (limit)
     - 285.4 (357.5) ps
     - 290.6 (357.5) ps
     - 294.0 (357.5) ps

`make route-tile views-tile` rebuilt the last column bit for bit. The top's
use of the new budgets is judged by the budget check of run record
checks-views-timing once the top is rebuilt on the new tile.
