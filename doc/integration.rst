Integration notes
=================

Sanderling-ATTN is delivered as one ASAP7 hard macro, `sanderling_attn`, which
the NPU places twice. It sits between the scratchpad, which abuts its north
edge and sends the key and value stream, and the vector unit, which abuts its
south edge, receives the results and does the divide. The NPU sequencer, at the
far side of the NPU, starts the engine and counts its passes. The macro runs on
one clock, `clk`, at 937.5 ps.

Figures below name the run that made them. The views are those of release
1.2. Its top carries planned repeaters on the long buses (Floorplan chapter,
section "Repeaters", and run record top-repeaters) and holds 28,136 cells. It
is built on the tile of run record tile-budgets (26,769 cells), which is
unchanged since release 1.1. The figures of the top marked release-1.2 were
read from the working build of commit 8f68e55, the layout that release 1.2's
run rebuilds (run record release-1.2). The figures of the tile are those of
release 1.1, written by the release run of commit a94a38a (run record
release-1.1).

Views
-----

``make handoff`` builds the views of both levels and collects them under
build/handoff/. An integrator needs only the top's views. The tile's are
delivered for its own timing and layout checks.

.. list-table::
   :header-rows: 1

   * - view
     - build output
     - content
   * - GDS
     - sanderling_attn.gds, attn_tile.gds
     - the macro with its `TILES` tiles merged in, and the tile alone
   * - LEF
     - sanderling_attn.lef, attn_tile.lef
     - outline, signal pins, supply pins on the M9 straps (the tile's on its
       M5 straps), and obstructions
   * - Liberty
     - sanderling_attn_{ss,tt,ff}.lib, attn_tile_{ss,tt,ff}.lib
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own corner
   * - netlists
     - sanderling_attn.v, attn_tile.v
     - routed netlists with the scan chains stitched
   * - SPEF
     - sanderling_attn.spef, attn_tile_ss.spef, attn_tile_ff.spef
     - parasitics of each level
   * - SDC
     - sanderling_attn.func.sdc, sanderling_attn.shift.sdc, and the tile's
     - constraints of both levels by mode, copied from constraints/
   * - placement script
     - columns.tcl
     - the tile's lane-column placement, copied from flow/tile/

The Liberty models hold the `func` mode with `scan_en` free, so the scan paths
are timed in them too. The top's models time each input of a gate alone, as
sign-off and flat timing do (run record model-hold). ``make check-views``
holds the top's views to each other (run record checks-views). The LEF pins
and outline must match the GDS pin shapes, labels and die, the LEF and the
Liberty models at all three corners must have exactly the netlist's ports and
directions, and the outline must be the frozen die. The tables of this
chapter that are marked as written from the LEF must match it. The tile's LEF,
Liberty and model pins are checked at the top by the sign-off command.

Pins
----

Every signal pin is a rectangle at the edge of the outline. The `kv_` pins lie
on M7 on the north edge and the `res_` pins and `clk` on M7 on the south edge,
all over the central region (x = 691.902 to 736.938 um). The sequencer, reset
and scan pins lie on M6 at the west end. The pin centres fall on the layout's M6
and M7 tracks, 0.064 um apart, at 0.016 um plus a whole number of pitches
from the macro's origin. The table below is written from the LEF by
checks/view_pin_table.py (``make pin-table``), and ``make check-pin-table``
fails when it no longer matches the LEF. Positions are in the macro's own
coordinates, with the origin at its south-west corner.

.. list-table:: Signal pins, written by checks/view_pin_table.py from sanderling_attn.lef
   :header-rows: 1

   * - port
     - direction
     - edge
     - layer
     - shape (um)
     - centre of the shape (um)
   * - `kv_valid`
     - input
     - north
     - M7
     - 0.032 x 0.07
     - x = 692.88
   * - `kv_key[63:0]`
     - input
     - north
     - M7
     - 0.032 x 0.07
     - x = 693.072 (bit 0) to 703.632 (bit 63)
   * - `kv_value[127:0]`
     - input
     - north
     - M7
     - 0.032 x 0.07
     - x = 703.76 (bit 0) to 725.072 (bit 127)
   * - `kv_side[63:0]`
     - input
     - north
     - M7
     - 0.032 x 0.07
     - x = 725.2 (bit 0) to 735.76 (bit 63)
   * - `kv_ready`
     - output
     - north
     - M7
     - 0.032 x 0.07
     - x = 735.952
   * - `res_ready`
     - input
     - south
     - M7
     - 0.032 x 0.07
     - x = 692.88
   * - `res_valid`
     - output
     - south
     - M7
     - 0.032 x 0.07
     - x = 693.2
   * - `res_last`
     - output
     - south
     - M7
     - 0.032 x 0.07
     - x = 693.584
   * - `res_data[127:0]`
     - output
     - south
     - M7
     - 0.032 x 0.07
     - x = 693.904 (bit 0) to 735.952 (bit 127)
   * - `clk`
     - input
     - south
     - M7
     - 0.032 x 0.07
     - x = 714.256
   * - `seq_enable`
     - input
     - west
     - M6
     - 0.07 x 0.032
     - y = 106.448
   * - `seq_busy`
     - output
     - west
     - M6
     - 0.07 x 0.032
     - y = 101.52
   * - `seq_done`
     - output
     - west
     - M6
     - 0.07 x 0.032
     - y = 96.592
   * - `seq_error`
     - output
     - west
     - M6
     - 0.07 x 0.032
     - y = 91.664
   * - `rst_n`
     - input
     - west
     - M6
     - 0.07 x 0.032
     - y = 86.736
   * - `scan_en`
     - input
     - west
     - M6
     - 0.07 x 0.032
     - y = 81.872
   * - `scan_in[7:0]`
     - input
     - west
     - M6
     - 0.07 x 0.032
     - y = 76.944 (bit 0) to 42.512 (bit 7)
   * - `scan_out[7:0]`
     - output
     - west
     - M6
     - 0.07 x 0.032
     - y = 37.584 (bit 0) to 3.152 (bit 7)

No wire reaches the pins of `kv_side[63:48]`, which no beat kind reads. They
stand in the LEF and the GDS for the bus to be whole, and may be left
unconnected.

Placement
---------

The outline is 1,423.818 um by 109.620 um (406 rows of 0.27 um), and it is
frozen. The LEF obstructs M1 to M9 over the whole outline, so the NPU places
no cell and routes no wire over the macro. It reaches the signal pins at the
edges and the supply pins from the layer above M9. No cell of the macro lies
within 2.160 um of its outline, so the macro needs no halo of its own.

.. list-table:: Orientations
   :header-rows: 1

   * - orientation
     - `kv_` pins
     - `res_` pins and `clk`
     - `seq_`, `rst_n` and `scan_` pins
     - pin centres from the instance's origin
   * - R0 (DEF N)
     - north
     - south
     - west end
     - x = 0.016 + 0.064 k, y = 0.016 + 0.064 k
   * - MY (DEF FN)
     - north
     - south
     - east end
     - x = 1,423.802 - 0.064 k, y = 0.016 + 0.064 k

Only these two are allowed, because every other orientation moves the `kv_`
pins off the north edge. The two instances are copies of the same macro. They
share no signal, and each has its own stream, result link, sequencer ports,
reset and scan chains. Each instance takes its stream from the scratchpad on
its north edge and sends its results to the vector unit on its south edge.
Two instances placed end to end may abut only at edges that carry no pins,
which are the east edge of an R0 instance and the west edge of an MY instance,
so that the sequencer and scan pins of both stay on the outer ends.

Clock
-----

`clk` is on the south edge at x = 714.256 um, beside the `res_` pins. In the
`func` mode it runs at 937.5 ps with `scan_en` low, and in the `shift` mode at
10 ns with `scan_en` high. Its pin capacitance is about 12 fF in the models
of release-1.2.

The port budgets below count from the mean clock arrival at the macro's own
registers, not from the clock pin. The NPU's tree must therefore reach `clk`
earlier than the neighbours' registers by that mean arrival, so that the
macro's registers are clocked with the scratchpad's and the vector unit's.
The Liberty models carry the insertion delay as the clock tree paths of `clk`,
so a timing run of the NPU with the models accounts for it.

.. list-table:: Insertion delay of `clk`, rising edge, at a clock slew of 0 ps
   :header-rows: 1

   * - corner
     - clock tree path in the Liberty model, least and greatest
     - mean arrival at the top's own registers
   * - SS, 0.63 V, 100 C
     - 513.0 ps, 608.3 ps
     - 607.0 ps
   * - TT, 0.70 V, 25 C
     - 387.8 ps, 461.7 ps
     - 458.2 ps
   * - FF, 0.77 V, 0 C
     - 313.2 ps, 379.1 ps
     - 374.1 ps

The clock tree paths are read from the hand-off Liberty models, and the mean
arrivals are the top's sign-off figures, both from release-1.2.
The paths grow by about 42 ps (rising) at SS when the clock slew at the pin
reaches 300 ps, which is the pin's limit.

Reset
-----

`rst_n` is synchronous to `clk` and active low, and one cycle low is the
minimum. The macro carries it through four register stages to every region,
so the engine enters and leaves reset four cycles after the port. The ports
behave as follows, as the Interface chapter, section "Reset", specifies.

.. list-table::
   :header-rows: 1

   * - time
     - ports
   * - first four cycles of a reset
     - `kv_ready` and `res_valid` can still be high. Beats accepted then are
       lost, and result beats transferred then carry no defined data.
       `seq_busy`, `seq_done` and `seq_error` are low from the first cycle.
   * - after the fourth cycle, until the reset ends
     - `kv_ready`, `res_valid`, `seq_busy`, `seq_done` and `seq_error` are
       low, and no port accepts a transfer.
   * - after the reset
     - `kv_ready` rises 5 to 7 cycles after the last cycle with `rst_n` low.
       A beat offered in the first cycle with `kv_ready` high is accepted and
       used. No series is open, and every queue and the result FIFO are empty.

The scratchpad should therefore stop the stream before `rst_n` is asserted.
The reset at power-up follows the same rules from any register state.

Port budgets and loads
----------------------

A budget is the share of the period that the NPU side of a port may use,
counted from the mean clock arrival at the macro's registers. The least delay
is 0 on every port but `scan_en`, so the NPU may change any other input at
that mean arrival. The macro was timed with every input driven by a
BUFx4_ASAP7_75t_R and with the output loads below. The pin capacitances are
the largest of each port at SS in the Liberty model of release-1.2.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - `func` budget
     - `shift` budget
     - output load
     - input pin capacitance
   * - `kv_valid`, `kv_key`, `kv_value`, `kv_side`, `kv_ready`
     - scratchpad, north
     - 375 ps
     - 2.5 ns
     - 4 fF
     - 0.5 to 1.2 fF (bus bits), 3.4 fF (`kv_valid`)
   * - `res_valid`, `res_data`, `res_last`, `res_ready`
     - vector unit, south
     - 420 ps
     - 2.5 ns
     - 4 fF
     - 8.5 fF (`res_ready`)
   * - `seq_enable`, `seq_busy`, `seq_done`, `seq_error`, `rst_n`
     - NPU sequencer, west
     - 500 ps
     - 2.5 ns
     - 10 fF
     - 0.9 fF (`seq_enable`), 2.5 fF (`rst_n`)
   * - `scan_en`, `scan_in`, `scan_out`
     - test
     - 500 ps
     - 2.5 ns
     - 4 fF
     - 4.3 fF (`scan_en`), 1.4 to 2.5 fF (`scan_in`)

The unwired pins `kv_side[63:48]` show 0.01 fF.

`scan_en` must keep its value for at least 40 ps after the mean clock arrival
of every edge, in both modes. A tester changes it only between shift and
capture and holds it for many cycles, so the hold time costs nothing. The port
reaches the scan enable of every flop and the test enable of every clock gate
through its own buffer tree, and the flops nearest the port, at the west end,
take it soonest. With `scan_en` changing at the mean arrival, the worst of
these paths (into the scan enable of `u_west_strip.rst_stage1_n`) misses hold
by 7.2 ps at FF and keeps 4.3 ps at SS on the layout of release 1.2. Flat
timing's constraints count the port from a register picked among the tiles'
registers as well, which is clocked earlier, and read the path as -10.5 ps at
FF and -11.3 ps at SS. The router's estimate of crosstalk takes up to 9.6 ps
from the top's hold paths (run record bus-crosstalk), so the port needs about
21 ps on the worse reading. The layout flow does not time paths from the port,
and its repair will not keep this one on a later layout, so the hold time is
set at about twice that need. Sign-off holds `scan_en` constant in each mode
and does not time it either. Flat timing checks the hold time in `shift` at SS
and FF (run record checks-flat-timing).

The NPU's own timing should use the Liberty models, whose setup, hold and
clock-to-output arcs hold the macro's side of each path. The SDC files carry
the same budgets as constraints of the macro and source the sign-off command's
helper for the mean clock arrival, so they serve the macro's own runs rather
than the NPU's. They leave out the hold time of `scan_en`, because sign-off's
port limits allow no least delay above 0.

Sequencer handshake
-------------------

The stream is organized in series of passes. `seq_enable` is sampled only when
no series is open, and a series that has started runs through its closing
TAIL block whatever `seq_enable` does afterwards. The sequencer should raise
`seq_enable` before the first pass of a series and lower it only to hold off
the next series. The last value block of a pass rides on the QLOAD beats of
the next pass, or on the TAIL block after the last pass, so the sequencer must
not wait for `seq_done` of a pass before it sends the next one, and every
series must end with a TAIL block. `seq_done` pulses once per pass after the
pass's last result beat has been accepted, so counting the pulses gives the
finished passes. The Interface chapter, sections "Decode", "Stalls",
"Sequencer" and "Result link", gives the cases and latencies.

Power
-----

The macro's grid is an M8/M9 mesh, and its supply pins are its M9 straps,
which run north to south over the core and alternate between VDD and VSS. The
table below is written from the LEF by checks/view_pin_table.py. The NPU grid
must land on every strap, and the macro's drop figures take every strap as
held at the supply over its whole length.

.. list-table:: Supply pins, written by checks/view_pin_table.py from sanderling_attn.lef
   :header-rows: 1

   * - net
     - use
     - layer
     - straps
     - width (um)
     - x of the first strap's west edge, pitch (um)
     - y (um)
   * - VDD
     - power
     - M9
     - 66
     - 1.6
     - 14.76, 21.6
     - 2.151 to 107.469
   * - VSS
     - ground
     - M9
     - 66
     - 1.6
     - 12.16, 21.6
     - 2.151 to 107.469

Sign-off's power check simulates the engine bench's workload run on the
routed top's netlist and annotates every pin of the top from it. A tile
counts as the hard macro that its Liberty model describes, at the power that
the sign-off configuration gives it (`macro_mw`). That figure is 14.56 mW,
the mean tile of the workload analysis (run record power-workload), because
the tile's own sign-off measures its bench's directed run, which draws
10.53 mW.

.. list-table:: Current and static drop, TT, 0.70 V
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the macro
     - 260.8 mW, of which 233.0 mW in the 16 tiles at 14.56 mW each
     - the top's sign-off in release-1.2
   * - current per rail
     - 372.6 mA
     - the power over 0.70 V, and the sum over the straps
   * - current per strap
     - VDD 4.57 to 8.29 mA, VSS 4.79 to 8.29 mA, mean 5.65 mA
     - vias into each strap in the IR step of the top's sign-off in
       release-1.2, summed by checks/view_pin_table.py --currents
   * - straps that draw the most
     - over the central region, 8.29 mA at x = 727.56 um (VDD) and 8.29 mA at
       x = 724.96 um (VSS)
     - as above
   * - static drop of the top's grid
     - VDD 1.71% (11.9 mV), VSS 1.56% (10.9 mV)
     - the top's sign-off in release-1.2
   * - static drop within a tile
     - VDD 0.28% (1.9 mV), VSS 0.23% (1.6 mV)
     - the tile's sign-off in release-1.1, at the tile's own 10.53 mW
   * - drop of both levels
     - VDD 1.98%, VSS 1.79%
     - the sum of the two (checks/ir_sum.py, as ``make check-ir-sum`` runs
       it), against the specification's 3% per rail

The specification's 3% per rail counts from the M9 straps and is shared
between the top (2.6%) and the tile (0.4%), so the shares leave nothing for
the NPU grid. Measured, the macro leaves 1.02% of VDD (7.1 mV) and 1.21% of
VSS (8.5 mV). Note that the tile's drop was taken at its directed run's
10.53 mW. Scaled to the workload's 14.56 mW it would be about 0.38% on VDD
and 0.32% on VSS, still within the tile's share, and would leave about 0.91%
of VDD (6.4 mV) and 1.12% of VSS (7.9 mV). Any drop of the NPU grid up to the
straps adds to these figures and must come from the NPU's own budget.

.. list-table:: Power at TT in steady traffic, from the workload analysis of the release 1.2 layout (mW)
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - total
   * - tile, mean of 16
     - 8.62
     - 5.86
     - 0.04
     - 14.53
   * - top cells and wires
     - 13.36
     - 14.77
     - 0.04
     - 28.18
   * - macro
     - 151.35
     - 108.52
     - 0.71
     - 260.57

The workload analysis (``make power-workload``) annotates every net of both
routed netlists from one pass period of the workload. It ran on the working
build of commit 8f68e55, whose top is that of the release run (run record
release-1.2), and the tiles range from 14.20 to 14.72 mW. Of the top's
28.18 mW, the planned repeaters draw 8.13 mW and other buffers 4.14 mW. The
14.56 mW that the top's sign-off gives each tile lies 0.2% above the tiles'
mean, on the safe side.

Scan
----

Every flop of the macro is a scan flop, and there are eight chains, from
`scan_in[c]` to `scan_out[c]` at the west end. The top's flops are stitched
by clock gate in blocks of about 50 flops, in place order. Chain c runs east
from its scan input through its share of these blocks and the four chains of
tile 2c, and comes back west through more blocks and the four chains of tile
2c + 1. It ends on a flop of the west strip. A lockup latch follows each tile
on the chain and adds no cycle. The Floorplan chapter, section "Scan", gives
the order.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - chains
     - 8, chain c threading tiles 2c and 2c + 1
   * - flops a chain
     - 15,868 of two tiles (tile chains of 1,983, 1,984, 1,983 and 1,984
       flops) and the top's share below
   * - top flops on chains 0 to 7
     - 938, 861, 859, 872, 893, 859, 859 and 859 (7,000 in all)
   * - chain lengths, chains 0 to 7
     - 16,806, 16,729, 16,727, 16,740, 16,761, 16,727, 16,727 and 16,727
   * - flops in all
     - 133,944
   * - polarity
     - chains 0 and 3 do not invert and the other six do, because the scan
       flops drive only QN and only chains 0 and 3 have an even length
   * - shift
     - `scan_en` high, `clk` at 10 ns, timed at SS and FF
   * - capture
     - `scan_en` low, timed with the `func` mode at 937.5 ps; not simulated

`scan_en` selects the scan input of every flop and enables every clock gate,
so every flop shifts on every clock edge while it is high. The shift does not
depend on `rst_n` or on any functional input, which the scan flush leaves
unknown. A shift leaves the engine in an arbitrary state, so a reset must
follow before functional use. In the `func` mode `scan_en` must be held low.
The chain lengths are those that the top's placement stitched in
release-1.2. The scan flush (the bench of run record checks-scan) shifted
through all eight chains of the release-1.2 netlists with those lengths and
polarities and gave SCAN PASS. No test patterns have been generated and no
fault coverage has been measured.

Status
------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run record
   * - `attn_tile`
     - SIGNOFF PASS, 28 checks pass
     - release-1.1
   * - `sanderling_attn`
     - SIGNOFF PASS with ``--release``, 30 checks pass
     - release-1.2
   * - static IR drop of both levels
     - passes, VDD 1.98% and VSS 1.79% against 3%
     - release-1.2, release-1.1
   * - flat timing across the levels
     - passes in both modes at SS and FF, every net annotated, least hold
       +33.9 ps at FF and least setup +140.8 ps at SS across a tile's edge,
       and with `scan_en` held 40 ps its least hold in `shift` is +32.8 ps at
       FF and +44.3 ps at SS
     - release-1.2, checks-flat-timing
   * - top's views against each other and the frozen die
     - passes on the release 1.2 views (LEF against GDS, ports of the LEF and
       the Liberty models, and the tables of this chapter)
     - release-1.2
   * - scan flush of both levels
     - passes on all chains of the release 1.2 netlists
     - release-1.2
   * - top's Liberty models against flat timing
     - passes at SS and FF, within 1.4 ps on every port group (`seq_busy`
       setup at SS), against a tolerance of 10 ps
     - release-1.2, checks-views-timing
   * - tile's port budgets
     - passes, the top keeps every budget at the tile's pins at SS, the
       unload most narrowly (548.1 ps against 550 ps, at `ul_data` of tile
       10), and the broadcast 431.6 ps against 650 ps
     - release-1.2, checks-views-timing
   * - crosstalk on the top's buses
     - not analyzed by sign-off. The longest run of one bus net beside
       another net is 94.1 um on M6, and 52.2% of the bus wire has a
       neighbour one track away. The layout tool's estimate of switching
       neighbours, which is not a sign-off figure, gives setup -156.6 ps at
       SS (127 endpoints below 0) and hold +4.1 ps at FF
     - release-1.2, with the checks of bus-crosstalk
   * - cell count
     - open, 456,440 cells routed against about 430,000 (top 28,136)
     - top-repeaters, tile-budgets
   * - reset reach and mutant survivors
     - open, 16 of 32 removed resets show at no port, and mutants survive
       the benches in three rows of the pending list
       (``mutant-value-scales-index``, ``mutant-row-sum-flag`` and
       ``mutant-tile-valid-resets``)
     - checks-reset, bench-mutants

The tile is that of release 1.1, whose release run signed off both levels
from a clean checkout of commit a94a38a. The items marked open above stand
in ``signoff/pending`` with their figures, as the README lists them.
Neither the Liberty models nor sign-off count crosstalk. The crosstalk row
was measured on the release 1.2 layout by the checks of run record
bus-crosstalk (``make bus-coupling`` and ``make bus-crosstalk``).
