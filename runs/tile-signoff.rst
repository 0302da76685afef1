Tile sign-off, first full pass
==============================

Both runs read the routed tile of ``make route-tile views-tile THREADS=8``
(build/attn_tile/final/attn_tile.def and attn_tile.gds, synthesized netlist
build/attn_tile/synth.v) on commit aa0fe0c with the layout stages not yet
committed. Between layouts, ``signoff run signoff/attn_tile.toml --only
slack,electrical --out build/signoff-tile-slack`` passed both checks in
81 s. The whole run, ``signoff run signoff/attn_tile.toml --out
build/signoff-tile-full``, took two hours and ended in SIGNOFF FAIL.

::

   PASS  slack        30 of 30 items passed, 110 s
   ERROR bench        0 of 1 items passed, 3640 s
           error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see .../bench/compile.log
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for attn_tile: run once with --record, and commit it
   SIGNOFF FAIL attn_tile (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Every check of the layout, the netlist and the timing passed: placement,
grid, routing, lvs, drc, structure, crossings, equiv, rtl, parasitics,
corners, slack, clocks, electrical, sdc, constrained and exceptions. Six
checks failed for one cause outside the layout. The simulator turns the
main initial block of the tile testbench into one C++ function of 763,102
lines (bench/obj/Vbench_tile_tb__0.cpp, 63 MB), because every call of the
bench's functions is inlined, and the compiler did not finish it within the
60 minutes that each build is given. Bench, coverage (its line run) and
mutants build the RTL bench, gatesim builds it on both netlists, and power
and ir need the workload of that bench, so all six stopped at the same
compile. The record check failed because runs/signoff.csv has no row for
the tile, and the run had no --record.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - the flow's own report
   * - setup worst slack, SS
     - +54.0 ps
     - +46.9 ps
   * - hold worst slack, SS and FF
     - +7.8 ps
     - +8.1 ps (FF)
   * - cell area
     - 5,138.4 um2
     - 5,172.2 um2 with taps
   * - core area, utilization
     - 7,670.8 um2
     - 67.4%
   * - wire length
     - 210,640 um
     -
   * - router violations
     - 0
     - 0
   * - timed endpoints
     - 32,092
     -

The drc check ran the kit's deck on 36 of the die's 88 windows and left
14,624 markers in eight rules that stock blocks break too. The lvs check
traced metal and vias to the cells' pins, since ASAP7 has no LVS deck. Power,
static IR drop and the gate-level simulations were not judged, and the levels
check at the top needs a whole tile run that passes. After the run, the GDS
writer was set to leave the date out of the library header, so that an
unchanged layout gives the same file; drc and lvs were run again on that GDS
(build/signoff-tile-gds), and both passed.

Second whole run, after the scan order by clock gate
----------------------------------------------------

The whole run was repeated on the routed tile of the scan order by clock gate
(run record tile-scan-order, commit 4ed1120), with the testbench of commit
7b4d105, whose runs build in about 40 s:
``signoff run signoff/attn_tile.toml --record --out build/signoff-tile-whole``.
It took under six minutes and signed the tile off::

   PASS  coverage     3 of 3 items passed, 40 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  equiv        5 of 5 items passed, 94 s
   PASS  slack        30 of 30 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  drc          3 of 3 items passed, 313 s
   PASS  clocks       10 of 10 items passed, 320 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=23974 die_area_um2=7750.3 core_area_um2=7670.8 cell_area_um2=4935.5 wire_length_um=2.1114e+05 power_mw=10.544 period_ns=0.9375 setup_slack_ns=0.043546 hold_slack_ns=0.008661 timed_endpoints=32092 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check (lock, design, size, structure, grid, crossings,
parasitics, electrical, corners, routing, power, exceptions, constrained, sdc
and rtl) passed as well. The figures were recorded in runs/signoff.csv.

Rebuilt tile
------------

The tile of run record tile-hold (commit 8982540), ``signoff run
signoff/attn_tile.toml --record --out build/signoff/attn_tile``, in about
four minutes::

   PASS  slack        30 of 30 items passed, 98 s
   PASS  ir           2 of 2 items passed, 240 s
   PASS  drc          3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 250 s
   figures: synth_cells=23974 die_area_um2=7750.3 core_area_um2=7670.8 cell_area_um2=4858.6 wire_length_um=2.1522e+05 power_mw=10.453 period_ns=0.9375 setup_slack_ns=0.039817 hold_slack_ns=0.00769 timed_endpoints=32092 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Static drop is VDD 0.21% and VSS 0.20% against the tile's 0.4% share. The
mutation check caught 28 of 30 and 18 of 20 in control; the survivors are
listed in signoff/pending. The die-area goal (at most 7,750.3 um2) passed.
The figures were recorded in runs/signoff.csv.
