Metal-only ECO rehearsal
========================

Targets ``make eco-tile eco-top THREADS=4`` (build/eco/attn_tile/ and
build/eco/sanderling_attn/, each with its report eco.rpt). The metal-only ECO
stage (eco/metal_eco.tcl) starts from the database that each level's
sign-off judges: the tile's final database and the top after its ECO stage.
It reads a patch of connections from eco/, lifts dont_touch from the spares
that the patch takes, removes the wires of every net whose pins changed, and
routes them again between an incremental global route and a detailed route.
No cell is placed, sized, added or removed, and the fill stays. The stage
then writes the DEF, database, netlist, SPEF, timing summary and GDS as the
level's final stage does, and for the tile the lane-column report.

Each rehearsal splices two spare inverters of one cluster ahead of one load
of a synthesis net, which changes no function. The load lies about 22 um
south of the pair, near the 24 um reach of the spare grid, so the pair adds
about 48 um of wire. Both nets keep their synthesis names on every rebuild,
carry data (no clock, scan, reset or chain), and had more than 600 ps of
setup slack at SS and 40 ps of hold slack at FF through the moved load.

.. list-table:: Nets and spares
   :header-rows: 1

   * - level
     - net, driver
     - load moved
     - spares (site, um)
     - load from the pair
   * - `attn_tile`
     - `_13103_`, from `_29912_` (lane 9 addend bit 17 into the accumulator adder)
     - `_29913_/B`
     - `spare_c2r2_inv_0` (47.250, 52.380), `spare_c2r2_inv_1` (45.036, 52.110)
     - 21.9 and 23.2 um (straight 21.6 and 21.4 um)
   * - `sanderling_attn`
     - `_15489_`, from `_22856_` (`u_centre.u_stream_input.head_value[73]`)
     - `_23132_/B1`, the register's hold path (the first value delay stage stays on `_15489_`)
     - `spare_c10r3_inv_0` (715.662, 94.230), `spare_c10r3_inv_1` (713.448, 94.500)
     - 21.6 and 22.8 um (straight 21.1 and 21.4 um)

The patch touches four nets at each level: the net that it splits, the two
nets that it adds, and the cluster's tie net, which both inverter inputs
leave. In the tile the router's first pass left one violation beside the new
wires, and its second pass cleared it by moving three repair-buffer nets. The
top needed no neighbour. From the tile's eco.rpt::

   nets rerouted: 7, beyond the patch: 3
   net                                   removed  added  from (um)  reason
   net1987                                     6      6       0.07  neighbour of the patch's wires, moved by the detailed router to clear a rule beside them
   net2555                                     6      5       0.09  neighbour of the patch's wires, moved by the detailed router to clear a rule beside them
   net380                                      8      9       0.12  neighbour of the patch's wires, moved by the detailed router to clear a rule beside them

   cells added, removed, moved or resized: 0 of 123339
   router violations: 0, antenna violations: 0

Sign-off's frozen check, against the DEF that each base sign-off judges,
gives the same counts as the stage's own report. Every kept item (base
layers, placement, pins, pin order, outline, ports, logic) had 0 changes,
and equivalence with the synthesized netlist passed at both levels.

.. list-table:: Frozen figures and run times
   :header-rows: 1

   * - figure
     - `attn_tile`
     - `sanderling_attn`
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal at least 4)
     - 7
     - 4
   * - wire added
     - 48.1 um
     - 47.1 um
   * - ECO stage, of which detailed route
     - 8 s, 1 s
     - 12 s, 2 s
   * - sign-off, lock, frozen and equiv (top also slack)
     - 1 min 25 s
     - 3 min 13 s
   * - whole sign-off
     - 13 min 20 s
     - not run

The slack through each load is the stage's own, on its extracted parasitics
before and after the change.

.. list-table:: Slack (ps), start and after the ECO
   :header-rows: 1

   * - path
     - start
     - after
   * - `attn_tile`, setup at SS (sign-off)
     - +18.2
     - +15.5
   * - `attn_tile`, hold at FF (sign-off)
     - +11.6
     - +11.6
   * - `_29913_/B`, setup at SS
     - +629.0
     - +552.3
   * - `_29913_/B`, hold at SS and FF
     - +131.2, +60.3
     - +195.2, +93.6
   * - `sanderling_attn`, setup at SS and hold at FF (sign-off)
     - +78.9, +10.3
     - +78.9, +10.3
   * - `sanderling_attn`, setup at SS and hold at FF (stage)
     - +65.7, +10.5
     - +65.7, +10.5
   * - `_23132_/B1`, setup at SS
     - +743.7
     - +671.6
   * - `_23132_/B1`, hold at SS and FF
     - +93.4, +41.2
     - +148.1, +69.6

The top's figures are those of its final layout (commit fda0fe6, whose
routed top commit 4d7c947 rebuilds byte for byte), where the top's sign-off
reads the same worst paths before and after the ECO. The tile's worst setup
path is the same before and after, cell for cell and delay for delay:
`scan_in[0]` to lane 0, row 3, bit 31 of the tile's accumulator. Its input
delay counts from the register that sign-off finds at the mean clock
arrival, `ul_data[73]` at 230.5 ps before the ECO and
`u_result_bank.g_row[2].sums[85]` at 233.2 ps after it, so the path starts
2.7 ps later. Why the mean moved was not examined further. The start figures
of sign-off are those of the whole base runs on the same start DEF.

Checks
------

The first whole tile rehearsal (``signoff run signoff/attn_tile.rehearsal.toml
--out build/signoff-rehearsal/attn_tile``) passed 28 checks and failed one,
since runs/signoff.csv had no row for it yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for attn_tile-rehearsal: run once with --record, and commit it
   SIGNOFF FAIL attn_tile-rehearsal (not signed off): 28 passed; failed: record

Both rehearsals then ran whole with ``--record`` on the working build of
commit fda0fe6, and their rows were committed (f7e6ecb)::

   SIGNOFF PASS attn_tile-rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sanderling_attn-rehearsal: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's run took 9 minutes 33 seconds and the top's 36 minutes 21
seconds, beside the base top's own run. The release run of record
release-1.4 repeats both from a clean checkout.

The project's own checks on the rehearsal's databases of the working build
before the top's final layout (``make rehearsal-checks``, under
build/eco/checks):


* The scan flush passes on the tile's four chains (7,974 flops) and the
  top's eight (134,744).
* The lane-column report gives 2,976 scripted flops, the farthest 0.000 um
  from its site.
* Flat timing of the rehearsal's netlists and SPEF passes in all four runs,
  with the base's worst figures at SS (setup +72.8 ps, hold +24.2 ps) and
  hold +10.1 ps at FF in `func`. The four runs took 41 minutes on a shared
  machine.
* The drop sums fail, because the top's whole rehearsal run is missing.

The stage was seen to fail on seven bad patches for the tile. Each was a
copy of the rehearsal's patch outside the repository with one fault, run
with ``ECO_TILE_PATCH`` set to it and ``ECO_TILE_DIR`` to a folder under
build/eco/faults/.

.. list-table::
   :header-rows: 1

   * - fault
     - the stage stops with
   * - load moved to a net that does not exist
     - ``patch: no net eco_no_such_net``
   * - a spare flop taken
     - ``patch: spare_c2r2_flop_0 is not a gate spare``
   * - a logic cell taken as a spare
     - ``patch: _29912_ is not a gate spare``
   * - one spare taken twice
     - ``patch: spare_c2r2_inv_0 is taken twice``
   * - a cell moved by one site
     - ``1 cells were added, removed, moved or resized``, no layout written
   * - a cell added
     - ``1 cells were added, removed, moved or resized``, no layout written
   * - the wire of an untouched net removed
     - no stop, but the report lists `_00002_` as rerouted 50.5 um from the
       patch's wires, "not beside the patch's wires: to be explained"

Not run
-------

On the working build, the own checks ran before the top's final layout, and
the drop sums waited for the top's whole rehearsal. ``make signoff`` runs
them all on the final databases, which record release-1.4 reports. Only the
tile's stage was tried on bad patches.

Held route (release 1.5)
------------------------

Since release 1.5 the stage routes the touched nets alone, in a scratch
session in which every other net is special wiring (design review DR-30).
The tile's rehearsal then changes its four touched nets and no other: M1 to
M3 and V1, V2 for all four, V3 and M4 for three, V4 and above for none. Its
sign-off (release run of commit 865807c) passed with the frozen table
holding V4 to Pad, 4 nets rerouted where the whole-database route had moved
three neighbours as well. The top's rehearsal runs outside ``make signoff``
since the top's ECO became the pass error flag (run records eco-pass-error
and release-1.5).
