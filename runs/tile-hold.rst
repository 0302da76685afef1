Tile hold buffers
=================

The signed-off tile of run record tile-signoff carried 1,340 hold buffers
(549 at the clock tree stage, 402 at global route and 389 in the ECO). The
cell account (run record cells-account) put about 673 of them on the copies of
the accumulators into the result bank, about 478 on broadcast inputs into the
input registers and about 189 on scan hops.

Cause
-----

The accumulators' and the result bank's gated branches are balanced (early
arrival at FF 116 to 118 ps against 116 to 117 ps), but they part at the first
level of the tree, and the copy is one inverter from the accumulator flops.
The derates on about 100 ps of unshared clock path, the 8 ps uncertainty and
the 8 ps repair margin left 526 of the 2,154 copy pins under 16 ps of hold at
the clock tree stage, and global route and the ECO pushed them under the
margin. Hold repair also strung two buffers where one delay cell would do,
because the kit's dont-use pattern for fractional cells bars the hold cells.

Fix
---

* After the tree, a BUFx3 of the first Vt drives the CLK pin of each of the
  four accumulator clock gates (``insert_buffer -load_pins``), so the
  accumulators are clocked one small buffer late. Paths into the accumulators
  had 31.8 ps of hold at the tree stage to pay for it.
* Every hold repair of the tile may use the kit's hold cells (HB1xp67 to
  HB4xp67), as the top's does.

Moving the result bank's gates one level up the tree was tried first and
dropped: the extra wire on the first-level nets made the accumulators about
20 ps later, hold cells rose to 1,379 and setup at global route fell to
-26.6 ps. Of skew buffers from BUFx2 to BUFx6f, BUFx3 left the most balanced
hold on both sides of the accumulators (573 hold cells at the end, against
1,047 with BUFx2 and 572 to 708 with the larger ones).

Results
-------

``make route-tile views-tile THREADS=4`` on the stage scripts of commit
2d2ebc0 with the fix (44 seconds). Other placement seeds, on copies of the
scripts: seed 2 gave 954 hold cells (1,227 before), seed 3 gave 686 (1,364);
at seed 2 routed hold came out at 3.5 ps and the ECO added 407 cells, because
it repairs every endpoint under its 8 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff, 4ed1120
     - with the fix
   * - cells placed, routed
     - 25,666, 27,365
     - 25,666, 26,507
   * - hold cells at tree, global route, ECO
     - 549, 402, 389 (1,340)
     - 107, 466, 0 (573, 546 of them hold cells of the kit)
   * - flow's setup at SS, hold at SS and FF
     - +35.1, +28.1 and +10.5 ps
     - +32.8, +27.7 and +8.1 ps
   * - router violations
     - 0
     - 0
   * - clock insertion delay from the views, SS, TT and FF
     - 186 to 219, 139 to 164, 112 to 133 ps
     - 187 to 236, 140 to 176, 113 to 142 ps

Setup at SS and hold at FF of the path classes that the skew touches, routed
and extracted:

.. list-table::
   :header-rows: 1

   * - path class
     - setup, before and after
     - hold, before and after
   * - accumulator to bank copy
     - 573.9 and 543.0 ps
     - 16.9 and 19.9 ps, now without buffers
   * - into the accumulators
     - 49.2 and 33.5 ps
     - 11.2 and 9.2 ps
   * - out of the accumulators
     - 195.2 and 162.7 ps
     - 11.2 and 9.2 ps
   * - bank to unload register
     - 397.1 and 407.2 ps
     - 17.5 and 18.5 ps
   * - into the row sum
     - 120.0 and 86.2 ps
     - 12.3 and 12.4 ps

The remaining hold cells lie on port paths (about 206; their cause is the
least input delay of 0 in the tile's budgets), scan hops (about 201), paths
into the accumulators and row sum (about 91, the price of the skew) and
others (about 85). The whole sign-off of the rebuilt tile is in run record
tile-signoff.
