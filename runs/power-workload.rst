Power from the sustained workload
=================================

Where sign-off's figure comes from
----------------------------------

The sign-off command's power check (``signoff help layout``, section
"power") simulates "the workload" of a level's bench on its final netlist and
annotates every pin from that run. Neither configuration sets a `[power]`
table, so each level takes its bench's run named *workload*, or else its first
run (``signoff help function``, section "bench"). The run folders show what
that gave.

* The top (build/signoff-top-whole3/activity) ran the engine bench with
  ``+test=workload`` on the routed top's netlist, every tile as RTL, over the
  whole run of 46.7 us, reset, fill and drain included. Its own cells are
  annotated from that run.
* The tile bench has no workload run, so the tile (build/signoff-tile-whole)
  took its first run, ``+test=directed``: 4.6 us of short passes, resets and
  idle unload cycles.
* The top counts each tile instance with the tile's own figure, so 168.7 mW
  of the top's 211.1 mW rest on the directed run and not on the workload.

::

   attn_tile        power: 10.54 mW on the run test=directed, mode func, corner TT
   sanderling_attn  power: 211.1 mW on the run test=workload, mode func, corner TT
                    note: each attn_tile counts with the 10.54 mW of its own run

Analysis with the workload's activity
-------------------------------------

``make power-workload`` (flow/power.mk, scripts in flow/power/) runs the
engine bench's workload run in the simulator three times. The first run goes
to its end and must pass with a pass period of 16,449 cycles. The other two
are stopped at the end of a window of one pass period of steady traffic,
cycles 17,000 to 33,449, and dump the switching activity of every signal
below the design in it. One runs on the RTL, the other on the routed
netlists of the top and of the tile in all 16 tile instances. The window
starts after the first pass's results are captured. Started at cycle 16,500,
the result bank's registers were still X for about 51 cycles, and the
analysis stopped on it.

Both levels are then analysed at TT (0.70 V, 25 C) with their SPEF, the
`func` constraints at 937.5 ps and propagated clocks, once from each dump.

* From the netlists' dump every net is annotated at its driver by its name.
  Each tile instance is analysed with its own activity, and the top with its
  own cells and wires, the tiles standing in by their model.
* From the RTL's dump only registers and ports keep their names. Every
  flop's QN (with the register's duty inverted), every clock gate's output,
  every input port and, at the top, every tile output is annotated, and the
  activity of all other nets is propagated through the logic.

.. list-table:: Power at TT, workload window, every net from the netlists' dump (mW)
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - total
   * - tile, mean of 16 (range 14.23 to 14.76)
     - 8.740
     - 5.775
     - 0.042
     - 14.556
   * - 16 tiles
     - 139.83
     - 92.39
     - 0.670
     - 232.90
   * - top cells and wires
     - 16.63
     - 17.67
     - 0.042
     - 34.35
   * - macro
     - 156.47
     - 110.07
     - 0.712
     - 267.24

The macro draws 267.2 mW in steady traffic, 382 mA per rail at 0.70 V. The
tile draws 38% more than the directed run that sign-off counts for it.

.. list-table:: Share of nets by the origin of their activity
   :header-rows: 1

   * - level, dump
     - nets
     - from the dump
     - propagated
     - clock tree
   * - tile, netlists
     - 28,730
     - 28,601 (99.6%)
     - 28 adder carry outputs that drive nothing
     - 101
   * - tile, RTL
     - 28,730
     - 8,237 (28.7%), of which 7,980 flops and clock gates and 257 ports
     - 20,392 (71.0%)
     - 101
   * - top, netlists
     - 38,738
     - 38,361 (99.0%)
     - 0
     - 377
   * - top, RTL
     - 38,738
     - 9,397 (24.3%), of which 7,016 flops and clock gates, 269 ports and
       2,112 tile outputs
     - 28,948 (74.7%), 16 constant
     - 377

Clock tree nets carry the clock's own activity. At the top, 2,076 nets of
the netlists' dump (1,935 registers of the RTL's) are X through the whole
window, the result FIFO entries that a sink that is always ready never
fills, and are taken as static.

Propagation against the dump
----------------------------

The same analysis was run on the tile bench's directed run, the run that
sign-off measures, to compare the two ways of annotating with sign-off's own.

.. list-table:: Tile power at TT (mW)
   :header-rows: 1

   * - run
     - sign-off
     - netlist's dump
     - registers of the RTL, propagated
   * - tile bench, ``+test=directed``, whole run
     - 10.54
     - 10.57
     - 16.84
   * - engine bench, workload window, mean tile
     - not measured
     - 14.56
     - 25.22
   * - engine bench, workload window, top
     - not measured
     - 34.35
     - 34.36

Annotated from the netlist's dump, the tile comes within 0.2% of sign-off's
figure. Propagated from the registers, the tile's combinational power comes
out more than twice too high (8.1 mW against 3.3 mW on the directed run),
because the probabilities of the adder trees' and alignment shifters' inputs
are taken as independent. The top, which is registers, repeaters and the
unload merge, comes out the same both ways. The figures of the first table
therefore come from the netlists' dump, and the propagated ones stand beside
them in build/power/power.rpt.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - share of cells
     - share of leakage
     - share of dynamic power
   * - tile
     - 27,365
     - 1,067
     - 3.9%
     - 36.0%
     - 3.3%
   * - top
     - 36,355
     - 658
     - 1.8%
     - 29.3%
     - 2.7%
   * - macro
     - 474,195
     - 17,730
     - 3.7%
     - 35.6%
     - 3.2%

Fillers and taps are not counted. The share is within the specification's
28%, and the SLVT cells give about a third of the leakage, which is 0.3% of
the power.

Inputs and what was not checked
-------------------------------

The run read the tile of run record tile-signoff and the top as routed at
12:36 on the working tree of commit 2eba3fe, with 36,355 cells where the
routed top of top-signoff had 51,745 by the same count. The engine bench was
that of the working tree. The
simulation on the RTL took 15 s, the one on the netlists 7 minutes to the
window's end, and the analysis 40 s. Earlier, with the tile's netlist in
every instance and the top as RTL, the whole workload run passed (BENCH PASS);
the run with the top's netlist was stopped at the window's end and printed no
error until then.

* The dumps carry no delays, so glitch power is not counted, as in sign-off.
* Only TT was analysed. The IR drop was not recomputed at this power. The
  top's sign-off drop was taken at 10.54 mW a tile, and at 14.56 mW it will
  be higher.
* The SPEF gives no parasitics for 48 drivers of the tile (adder outputs that
  drive nothing) and 14 repair buffers and one adder output of the top, whose
  wires then count as their pins alone.
* The workload keeps the source valid and the sink ready, so the window
  holds no stall, and the power of a stalled or idle engine was not measured.

The analysis was seen to fail on a window that starts at cycle 16,500 (X in
the result bank), on a window past the end of the run (the run did not reach
the window's end), on a pass length other than 16,449 cycles, on the top's
netlist given as the tile's (no module attn_tile), and on the netlist matched
net by net against the RTL's dump (38,326 nets of the top missing).

Rerun on the layouts of release 1.1
-----------------------------------

``make power-workload`` ran again at commit a94a38a on the tile of run record
tile-budgets and the top after its ECO (run record top-eco), the layouts that
the release 1.1 run rebuilt, in 10 minutes 24 seconds.

::

   mW                       dynamic  internal switching   leakage     total
   tile mean                 14.483     8.624     5.859    0.0414    14.524
   16 tiles                 231.724   137.987    93.737    0.6622   232.386
   top cells and wires       34.356    16.702    17.653    0.0632    34.419
   macro                    266.080   154.689   111.391    0.7254   266.805

   SLVT                       cells      SLVT     share   of leakage   of dynamic
   tile                       26769      1070      4.0%        35.4%         4.0%
   top                        36432      1408      3.9%        45.4%         7.6%
   macro                     464736     18528      4.0%        36.2%         4.4%

The macro draws 266.8 mW, 0.2% less than before, and the tiles range from
14.20 to 14.72 mW. The top's sign-off configuration gives each tile 14.56 mW
for its IR drop, 0.2% above the new mean, which is kept as the safe side.
The top's SLVT share rose from 1.8% to 3.9%, from repair on the rebuilt top.

Rerun with the crosstalk repairs
--------------------------------

``make power-workload THREADS=4`` ran on the working build of commit
17016ae, built at 4 threads, whose tile's global route and both levels' ECO
aim their repairs at the router's estimate of crosstalk. For the before
figures it ran again on the release 1.2 build of commit a06bf77 and gave
260.573 mW, the figure of run record release-1.2. Each run had `POWER_DIR` in
a folder of its own outside the build. The analysis logs of both levels now
give the power by kind of cell: the plan's repeaters, other buffers, hold
buffers, the clock tree's buffers and gates, registers and logic. Given the
lists of added cells that ``make account`` writes
(`POWER_TOP_CROSSTALK_CELLS`, `POWER_TILE_CROSSTALK_CELLS`), they also give
the power of the cells that the crosstalk repairs added, which the kinds
already include. For release 1.2 the lists of the same stages stand in (run
record cells-account, section "Repairs aimed at the crosstalk estimate").

::

   mW                       dynamic  internal switching   leakage     total
   tile mean                 14.853     8.957     5.896    0.0684    14.921
   16 tiles                 237.641   143.305    94.335    1.0938   238.735
   top cells and wires       28.274    13.557    14.716    0.0392    28.313
   macro                    265.915   156.863   109.052    1.1330   267.048

.. list-table:: Power at TT, workload window (mW)
   :header-rows: 1

   * - level
     - release 1.2 (a06bf77)
     - 17016ae
   * - tile, mean of 16
     - 14.525 (14.20 to 14.72)
     - 14.921 (14.58 to 15.14)
   * - tile leakage
     - 0.041
     - 0.068
   * - 16 tiles
     - 232.39
     - 238.74
   * - top
     - 28.18
     - 28.31
   * - macro
     - 260.57
     - 267.05

.. list-table:: Power by kind of cell, mW (cells)
   :header-rows: 1

   * - kind
     - tile, release 1.2
     - tile, 17016ae
     - top, release 1.2
     - top, 17016ae
   * - plan's repeaters
     - none
     - none
     - 8.131 (6,409)
     - 8.133 (6,409)
   * - other buffers
     - 0.703 (1,089)
     - 1.075 (1,901)
     - 0.262 (1,593)
     - 0.221 (1,434)
   * - hold buffers
     - 0.094 (683)
     - 0.236 (1,800)
     - 0.512 (2,542)
     - 0.586 (2,416)
   * - clock buffers and gates
     - 1.963 (327)
     - 1.961 (325)
     - 3.400 (474)
     - 3.517 (378)
   * - registers
     - 7.062 (7,934)
     - 7.028 (7,934)
     - 10.987 (7,016)
     - 11.016 (7,016)
   * - logic
     - 4.702 (16,736)
     - 4.621 (16,660)
     - 4.885 (10,102)
     - 4.837 (9,799)
   * - added by the crosstalk repairs, of the above
     - 0.108 (527, same stages)
     - 0.676 (2,429)
     - 0.030 (117, same stages)
     - 0.128 (526)

The macro draws 267.0 mW, 6.5 mW (2.5%) more than release 1.2, and the
tiles give 6.3 mW of it. In a tile the cells that the repairs added draw
0.676 mW against 0.108 mW for the same stages of release 1.2, mostly as
other buffers (+0.372 mW) and hold buffers (+0.142 mW). The tile's leakage
rose by 65%, because the global route's repair moved about 1,085 cells to
SLVT, which now give 60% of the tile's leakage against 35%. Leakage is still
0.4% of the macro's power. The top changed by 0.13 mW, with more hold
buffers from its ECO and a clock tree that draws 0.12 mW more.

The top's sign-off configuration gave each tile 14.56 mW for its IR drop,
and now gives it the new mean, 14.92 mW (commit 4fe47b6), so that sign-off's
drop of the top is taken at the new tile's power. Sign-off was not run on
the layout of 17016ae, the power of the cells that the repairs resized is not
separated from the rest, and only TT was analysed.

Rerun on the release 1.3 layout
-------------------------------

``make power-workload THREADS=4``, with the lists of added cells that ``make
account`` wrote on the same build, ran on the working build of commit
bb6cc83, rebuilt from an empty build folder by ``make signoff THREADS=4``.
Its flow is that of release 1.3 (commit ce937f4); the commits between them
change only documents, pictures and the pending list. This build's sign-off
figures equal those of runs/signoff.csv (sign-off's record check passed at
both levels). The analysis took 7 minutes 7 seconds.

::

   mW                       dynamic  internal switching   leakage     total
   tile mean                 14.853     8.957     5.896    0.0684    14.921
   16 tiles                 237.641   143.305    94.335    1.0938   238.735
   top cells and wires       28.277    13.559    14.718    0.0392    28.316
   macro                    265.918   156.865   109.053    1.1330   267.051

   top repeaters: 6409 cells, 8.133 mW
   top other buffers: 1434 cells, 0.221 mW
   top hold cells: 2416 cells, 0.586 mW
   top clock: 378 cells, 3.521 mW
   top registers: 7016 cells, 11.015 mW
   top logic: 9799 cells, 4.837 mW
   top crosstalk repairs: 526 cells, 0.128 mW

The tiles give the same figures as on the layout of 17016ae, cell for cell
and kind for kind. The top draws 3 uW more (28.316 against 28.313 mW), in its
clock tree (3.521 against 3.517 mW), where the release's ECO sized up one
clock leaf buffer, and the macro 267.051 mW against 267.048 mW. The figures
of release 1.3 are therefore those of this rerun; rounded to 0.1 mW they do
not change. Only TT was analysed.

Release 1.4 layout, with spares
-------------------------------

``make power-workload THREADS=4``, with the lists of added cells that ``make
account`` wrote on the same build, ran on the working build of commit
4d7c947, whose routed top is byte for byte that of fda0fe6 and of the
release 1.4 records, and whose tile is that of bef132c. Both carry the spare
cells (Floorplan chapter, section "Spare cells"), and the spare gates and the
spare flops are kinds of their own. The analysis took 14 minutes 18 seconds
on a loaded machine.

::

   mW                       dynamic  internal switching   leakage     total
   tile mean                 14.640     8.817     5.823    0.0519    14.692
   16 tiles                 234.238   141.069    93.169    0.8299   235.068
   top cells and wires       28.496    13.680    14.816    0.0447    28.540
   macro                    262.734   154.749   107.985    0.8747   263.609

.. list-table:: Power by kind of cell at TT (mW), release 1.3 rerun against release 1.4's layout
   :header-rows: 1

   * - kind
     - tile, 1.3
     - tile, 1.4
     - top, 1.3
     - top, 1.4
   * - repeaters
     - 0
     - 0
     - 8.133 (6,409 cells)
     - 8.128 (6,409)
   * - spare gates
     - -
     - 0.000 (340), leakage 0.0004
     - -
     - 0.001 (1,360), leakage 0.0014
   * - spare flops
     - -
     - 0.054 (40), leakage 0.0001
     - -
     - 0.218 (160), leakage 0.0004
   * - other buffers
     - 1.075 (1,901)
     - 0.975 (1,774)
     - 0.221 (1,434)
     - 0.261 (1,511)
   * - hold cells
     - 0.236 (1,800)
     - 0.142 (1,430)
     - 0.586 (2,416)
     - 0.534 (2,579)
   * - clock
     - 1.961 (325)
     - 1.925 (325)
     - 3.521 (378)
     - 3.577 (401)
   * - registers
     - 7.028 (7,934)
     - 7.020 (7,934)
     - 11.015 (7,016)
     - 10.969 (7,016)
   * - logic
     - 4.621 (16,660)
     - 4.575 (16,573)
     - 4.837 (9,799)
     - 4.849 (10,284)
   * - crosstalk repairs, among the above
     - 0.676 (2,429)
     - 0.550 (2,000)
     - 0.128 (526)
     - 0.081 (381)
   * - level
     - 14.921
     - 14.692
     - 28.316
     - 28.540

The spare gates draw leakage alone, 0.4 uW a tile and 1.4 uW in the top,
9.8 uW with the spare flops' leakage over the macro at 16 tiles. The spare
flops draw the clock power of their own clock pins and internal nodes, since
their data is tied: 0.054 mW a tile and 0.218 mW in the top, 1.08 mW over the
macro. The tile draws 0.229 mW less than in release 1.3, mostly in hold
cells (1,430 against 1,800) and buffers, because its placement moved with
the spares. The top draws 0.224 mW more, the spare flops' own power and 23
more clock buffers. The macro draws 263.609 mW against 267.051 mW. The top's
sign-off gives each tile 14.69 mW, this run's tile mean.

On the layout of bef132c, where the top's spare flops were sinks of the tree
builder, the top drew 29.012 mW, with 512 clock cells of 3.991 mW: the tree
had grown by 134 cells to reach the spare flops in every channel (run record
spare-cells). Only TT was analysed.
