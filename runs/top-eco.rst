Top ECO on the routed database
==============================

The first whole sign-off of the top rebuilt on the tile of run record
tile-budgets failed one check:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_east_near.return_data[108]$_DFF_P_/SI 0.3375 ns (at most 0.32), hold33483/Y 0.3361 ns (at most 0.32)

Cause
-----

Hold repair at global route had put an HB cell (`hold33483`) on the scan net
into ``u_east_near.return_data[108]``, a long net of the east channel. The
detailed route came out longer than the global route that the repair saw,
and the layout's own extraction put the pin at 321.4 ps against the 320 ps
limit. Sign-off's extraction reads about 5% more. The top's flow had no
stage after detailed routing that could repair it.

Fix
---

The top's route is split into two stages. The detailed route keeps its
database as detail_route.odb, and a new ECO stage (flow/top/eco.tcl) writes
route.odb and route.def, which every later step reads. It extracts the
routes, repairs slew and load with a margin of 10% and setup and hold only
where they miss, legalizes only the new and resized cells while the rest are
locked, and routes again only the nets of the changed cells. Here it found
one slew violation and resized the hold cell to a BUFx2, which changed two
nets.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup at SS
     - +36.8 ps
     - +36.8 ps
   * - hold (worst of SS and FF)
     - +6.7 ps
     - +7.2 ps
   * - slew violations (layout's extraction)
     - 2
     - 0, none above 280 ps
   * - cells changed
     -
     - 1, on 2 nets, 0 router violations

The stage took about 20 s. The whole sign-off that followed on the same
database is recorded in run record release-1.1.
