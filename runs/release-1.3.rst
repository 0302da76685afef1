Release 1.3
===========

The release run checked out commit ce937f4 into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff
THREADS=4``. It rebuilt both levels from the RTL, wrote the hand-off views,
ran the whole sign-off of the tile and then of the top, and then the
project's own checks on the same databases, in 70 minutes 44 seconds, and
ended with status 0. ``signoff run signoff/NAME.toml --release`` then ran on
each level's databases of the release run. Commit ce937f4 holds both levels'
sign-off figures in runs/signoff.csv, renewed by a whole sign-off of the
working build with ``--record``. The routed top's and the tile's DEF of the
release run are the same files, byte for byte, as those of the working build
at commit 4fe47b6, on which the records top-crosstalk and bus-crosstalk
measured.

Since release 1.2, the repairs of the tile's global route and of both
levels' ECO aim at the router's estimate of crosstalk, the top's ECO also
repairs setup as sign-off times it and sizes up a clock leaf over 70 ps at
SS, every scan chain of both levels starts and ends on the flops nearest its
scan ports, the top's flow repairs hold from `scan_en`, and the top's
sign-off takes each tile at 14.92 mW (floorplan chapter, sections Crosstalk
and Scan; run record top-crosstalk). The RTL and the testbench are
unchanged.

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and both records were compared. The ``--release`` runs, from the
same checkout, gave::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every target of ``make signoff-checks`` passed: the floorplan and constraint
checks of both levels, the scan flush through every chain, the four-state
reset simulations, the SLVT share, flat timing in both modes at SS and FF,
the views against each other, the top's models and the tile budgets against
flat timing, and the drop sums:

::

   flat timing func ss: pass        flat timing shift ss: pass
   flat timing func ff: pass        flat timing shift ff: pass
   hold scan_en: worst slack 90.8 ps with the port held 40 ps, from scan_en to u_west_strip.rst_stage1_n$_DFF_P_/SE
       (56.7 ps with it changing at 349.3 ps, as constrained)
   model against flat timing at ss, within 10 ps: pass
   model against flat timing at ff, within 10 ps: pass
   tile port budgets against flat timing at ss: pass
   VDD: 0.25% + 1.75% = 1.99% against at most 3.0%: pass
   VSS: 0.20% + 1.59% = 1.80% against at most 3.0%: pass
   all cells: 485372, SLVT 38747, 7.98% against at most 28%

.. list-table:: Figures against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, tile and top
     - +28.9, +19.4 ps
     - +18.2, +35.8 ps
   * - hold, tile and top
     - +8.5, +9.4 ps
     - +12.1, +10.6 ps
   * - tile port budgets in flat timing (650, 550, 700, 600 ps)
     - 431.6, 548.1, 675.9, 550.6
     - 528.6, 527.0, 605.9, 583.9
   * - drop, top (VDD, VSS), sums
     - 1.71%, 1.56%; 1.98%, 1.79%
     - 1.75%, 1.59%; 1.99%, 1.80%
   * - routed cells, tile, top, all
     - 26,769, 28,136, 456,440
     - 28,620, 27,452, 485,372
   * - SLVT share
     - 3.84%
     - 7.98%
   * - clock slew at TT, top and tile
     - 52.3, 43.2 ps
     - 53.6, 42.4 ps
   * - the router's estimate, top setup at SS in func
     - -156.6 ps, 127 endpoints
     - -24.7 ps, 81 endpoints
   * - the router's estimate, tile setup and hold at FF
     - -70.4, -13.0 ps
     - +13.1, +9.2 ps

The tile's setup falls by 10.7 ps on the hop from `scan_in[0]` to the flop
that now opens its chain, where the port's 0 ps hold requirement takes five
hold buffers (141 ps) of the 700 ps budget. The broadcast group of the tile
budgets uses 97 ps more than before, on `rst_n` into tile 11, and still
keeps 121 ps.

Continuous integration (.ci/run with an empty environment and HOME) passed
from a clean clone of dd64485, whose flow is that of ce937f4, in 10 minutes
0 seconds, and from a clean clone of 9e464f2, the commit that records this
release, in 7 minutes 57 seconds, and from a clean clone of 44d34f5, which
records the check under sign-off 1.6d below, in 7 minutes 30 seconds.

Sign-off 1.6d
-------------

The machine's sign-off command was renewed to version 1.6d after the release
run. Its help on closing now asks that a partition's timing views be written
one corner a session, since with several corners loaded the fast view gets
the slow corner's clock to output; the tile's views and the top's stand-in
models are already written so, one corner a session and without driving
cells (flow/tile/views.tcl, flow/top/model.tcl). The working build was then
made again from an empty build folder at commit bb6cc83, whose flow is that
of ce937f4 (the commits between them change documents, pictures and the
pending list), with ``make signoff THREADS=4``. It ended with status 0 in
115 minutes 33 seconds, with the release runs, the cell account and the
workload analysis running beside it::

   signoff 1.6d: attn_tile (block, asap7)
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff 1.6d: sanderling_attn (block, asap7)
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (14 and 16 items), so the figures equal those of
runs/signoff.csv: tile setup +18.2 ps and hold +12.1 ps, top setup +35.8 ps
and hold +10.6 ps, top power 266.73 mW. ``signoff run --release`` on each
level's databases of that build gave the same two verdicts. Every target of
``make signoff-checks`` passed again with the figures of the table above
(flat timing, hold from `scan_en` +90.8 ps against 40 ps, model within 1.2 ps
of flat timing, the tile budgets 528.6, 527.0, 605.9 and 583.9 ps, drop sums
1.99% and 1.80%, SLVT 7.98% of 485,372 cells). The help of 1.6d lists no
check, limit or setting that times coupling, so the pending item crosstalk
stays with its reason starting "tool:".

Not run
-------

The router's estimate of crosstalk is not a sign-off figure and misses the
top's setup (pending item crosstalk). The workload power of 267.0 mW was
measured on the layout of 17016ae and again on the rebuild at bb6cc83 (run
record power-workload); the release run's own databases were not analysed.
The DEFs of the rebuild at bb6cc83 were not compared byte for byte with the
release run's, whose build folder no longer exists; the record checks compare
their figures.
