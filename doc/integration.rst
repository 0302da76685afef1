Integration notes
=================

Sanderling-ATTN is delivered as one ASAP7 hard macro, `sanderling_attn`, which
the NPU places twice. It sits between the scratchpad, which abuts its north
edge and sends the key and value stream, and the vector unit, which abuts its
south edge, receives the results and does the divide. The NPU sequencer, at the
far side of the NPU, starts the engine and counts its passes. The macro runs on
one clock, `clk`, at 937.5 ps.

Figures below name the run that made them. The views are those of release
1.4, whose layout carries spare cells at both levels for metal-only fixes
(section "Spare cells and metal-only fixes"). The repairs of the tile's
global route and of both levels' ECO aim at the router's estimate of
crosstalk (Floorplan chapter, section "Crosstalk", and run records
top-crosstalk and bus-crosstalk). The top's scan chains start in the west
strip and end in the west stage, and the tile's start and end beside its scan
pins (section "Scan"). The top's flow repairs hold from `scan_en`, and its
ECO sizes up a clock leaf whose registers see more than 70 ps of clock slew
at SS. The tile holds 28,416 cells and the top 29,720, of which 380 and
1,520 are spares. The figures marked release-1.4 were read from the working
build of commit fda0fe6, whose routed layouts the release 1.4 run rebuilds
(run records spare-cells and release-1.4). Figures that stay those of an
earlier layout say so.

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
10 ns with `scan_en` high. Its pin capacitance is about 13 fF in the models
of release-1.3.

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
     - 530.5 ps, 622.4 ps
     - 626.3 ps
   * - TT, 0.70 V, 25 C
     - 402.7 ps, 468.0 ps
     - 469.5 ps
   * - FF, 0.77 V, 0 C
     - 327.3 ps, 379.7 ps
     - 381.0 ps

The clock tree paths are read from the hand-off Liberty models, and the mean
arrivals are the top's sign-off figures, both from release-1.3. The mean
arrivals are taken with `clk` driven by a BUFx4_ASAP7_75t_R, as the
constraints drive it, so they can lie above the greatest path at 0 ps. The
paths grow by about 41 ps (rising) at SS when the clock slew at the pin
reaches 298 ps, which is the pin's limit.

Reset
-----

`rst_n` is synchronous to `clk` and active low, and one cycle low is the
minimum. The macro carries it through four register stages to every region,
so the engine enters and leaves reset four cycles after the port. The ports
behave as follows, as the Interface chapter, section "Reset", specifies, with
the cycles counted there from cycle 1, the first cycle in which `rst_n` is
low.

.. list-table::
   :header-rows: 1

   * - time
     - ports
   * - cycles 1 to 3
     - `kv_ready` and `res_valid` can still be high. Beats accepted in these
       cycles are lost, and result beats transferred in them carry no
       defined data. `seq_busy`, `seq_done` and `seq_error` are low from
       cycle 2, so a pulse from before the reset can still appear in cycle 1.
   * - from cycle 4 until `kv_ready` rises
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
the largest of each port at SS in the Liberty model of release-1.3.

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
     - 0.6 to 1.5 fF (bus bits), 0.8 fF (`kv_valid`)
   * - `res_valid`, `res_data`, `res_last`, `res_ready`
     - vector unit, south
     - 420 ps
     - 2.5 ns
     - 4 fF
     - 7.8 fF (`res_ready`)
   * - `seq_enable`, `seq_busy`, `seq_done`, `seq_error`, `rst_n`
     - NPU sequencer, west
     - 500 ps
     - 2.5 ns
     - 10 fF
     - 0.8 fF (`seq_enable`), 2.7 fF (`rst_n`)
   * - `scan_en`, `scan_in`, `scan_out`
     - test
     - 500 ps
     - 2.5 ns
     - 4 fF
     - 3.0 fF (`scan_en`), 0.7 to 5.6 fF (`scan_in`)

The unwired pins `kv_side[63:48]` show 0.01 fF.

`scan_en` must keep its value for at least 40 ps after the mean clock arrival
of every edge, in both modes. A tester changes it only between shift and
capture and holds it for many cycles, so the hold time costs nothing. The port
reaches the scan enable of every flop and the test enable of every clock gate
through its own buffer tree, and the flops nearest the port, at the west end,
take it soonest. The hold time was set on the layout of release 1.2, where
the layout flow did not time paths from the port and the worst of them, into
the scan enable of `u_west_strip.rst_stage1_n`, read -11.3 ps at SS in flat
timing. The router's estimate of crosstalk took up to 9.6 ps more, so the
hold time was set at about twice the 21 ps that the path needed. Since
release 1.3 the flow repairs hold from the port, with the port changing at
the mean arrival. Read so in `shift`, the router's estimate leaves every hold
path of the top at least 6.8 ps at FF and 15.2 ps at SS in release-1.3, and
3.1 ps and 21.8 ps in release-1.4.
Sign-off holds `scan_en` constant in each mode and does not time it. Flat
timing checks the hold time in `shift` at SS and FF (run record
checks-flat-timing). In release-1.3 the worst path from the port, still into
the scan enable of `u_west_strip.rst_stage1_n`, keeps +90.8 ps at FF and
+172.4 ps at SS with the port held 40 ps, and +56.7 ps and +124.1 ps with the
port changing as the constraints count it. In release-1.4 the worst path from
the port ends at the scan enable of the spare flop `spare_c0r3_flop_1` and
keeps +125.0 ps at FF and +240.2 ps at SS with the port held 40 ps, and
+75.0 ps and +198.2 ps with the port changing as the constraints count it.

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

From release 1.5, beat 16 of every tile carries the pass error flag in bit
61 (0 in release 1.4). It is high when at least one `seq_error` pulse
belongs to the pass, so the vector unit's driver can drop or repeat a pass
from a stream in which the decoder rejected or relabelled beats without
matching `seq_error` pulses to passes itself. A pulse belongs to the pass
whose banks are captured next after its beat, so a mislabelled QLOAD beat of
a later pass flags the pass before it. A driver that must know whether a
pass's own query section was clean also reads the flag of the pass before
(Interface chapter, section Pass error flag). A `seq_error` pulse of a beat
that waits behind a held beat comes only after the hold ends, up to a pass's
unload after the beat was accepted.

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
the sign-off configuration gives it (`macro_mw`). That figure is 14.69 mW,
the mean tile of the workload analysis (run record power-workload), because
the tile's own sign-off measures its bench's directed run, which draws
10.66 mW in release-1.4.

.. list-table:: Current and static drop, TT, 0.70 V
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the macro
     - 263.3 mW, of which 235.0 mW in the 16 tiles at 14.69 mW each
     - the top's sign-off in release-1.4
   * - current per rail
     - 376.1 mA
     - the power over 0.70 V
   * - current per strap
     - VDD 4.69 to 8.41 mA, VSS 4.89 to 8.40 mA, mean 5.77 mA, at 381.0 mA
       a rail
     - vias into each strap in the IR step of the top's sign-off in
       release-1.3, summed by checks/view_pin_table.py --currents; not
       summed again for release 1.4
   * - straps that draw the most
     - over the central region, 8.41 mA at x = 727.56 um (VDD) and 8.40 mA at
       x = 724.96 um (VSS)
     - as above
   * - static drop of the top's grid
     - VDD 1.72% (12.0 mV), VSS 1.57% (11.0 mV)
     - the top's sign-off in release-1.4
   * - static drop within a tile
     - VDD 0.27% (1.9 mV), VSS 0.25% (1.8 mV)
     - the tile's sign-off in release-1.4, at the tile's own 10.66 mW
   * - drop of both levels
     - VDD 1.99%, VSS 1.82%
     - the sum of the two (checks/ir_sum.py, as ``make check-ir-sum`` runs
       it), against the specification's 3% per rail

The specification's 3% per rail counts from the M9 straps and is shared
between the top (2.6%) and the tile (0.4%), so the shares leave nothing for
the NPU grid. Measured, the macro leaves 1.01% of VDD (7.1 mV) and 1.18% of
VSS (8.3 mV). Note that the tile's drop was taken at its directed run's
10.66 mW. Scaled to the workload's 14.69 mW it would be about 0.37% on VDD
and 0.35% on VSS, still within the tile's share, and would leave about 0.91%
of VDD (6.4 mV) and 1.08% of VSS (7.6 mV). Any drop of the NPU grid up to the
straps adds to these figures and must come from the NPU's own budget.

.. list-table:: Power at TT in steady traffic, from the workload analysis of release 1.4's layout (mW)
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - total
   * - tile, mean of 16
     - 8.82
     - 5.82
     - 0.05
     - 14.69
   * - top cells and wires
     - 13.68
     - 14.82
     - 0.04
     - 28.54
   * - macro
     - 154.75
     - 107.99
     - 0.87
     - 263.61

The workload analysis (``make power-workload``) annotates every net of both
routed netlists from one pass period of the workload. It ran on the working
build of commit 4d7c947, whose routed layouts are those of release 1.4 (run
record power-workload, section "Release 1.4 layout, with spares"). The tiles
range from 14.36 to 14.91 mW. Of the top's 28.54 mW, the planned repeaters
draw 8.13 mW, the clock tree 3.58 mW and the spare flops 0.22 mW. The spare
gates draw leakage alone, under 10 uW over the macro. The 14.69 mW that the
top's sign-off gives each tile is the tiles' mean.

Scan
----

Every flop of the macro is a scan flop, and there are eight chains, from
`scan_in[c]` to `scan_out[c]` at the west end. The top's flops are stitched
by clock gate in blocks of about 50 flops, in place order. Chain c starts on
the flop of the west strip nearest its scan input, runs east through its
share of these blocks and the four chains of tile 2c, and comes back west
through more blocks and the four chains of tile 2c + 1. It ends on the
register of the west stage nearest its scan output. Every tile chain starts
and ends on the flops nearest its own scan pins. A lockup latch follows each
tile on the chain and adds no cycle. The Floorplan chapter, both sections
"Scan", gives the order.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - chains
     - 8, chain c threading tiles 2c and 2c + 1
   * - flops a chain
     - 15,948 of two tiles (tile chains of 1,993, 1,994, 1,993 and 1,994
       flops, 40 spare flops of each tile among them) and the top's share
       below
   * - top flops on chains 0 to 7
     - 962, 960, 873, 861, 924, 860, 860 and 860 (7,160 in all, 160 of them
       spares)
   * - chain lengths, chains 0 to 7
     - 16,910, 16,908, 16,821, 16,809, 16,872, 16,808, 16,808 and 16,808
   * - flops in all
     - 134,744
   * - first and last flop
     - each top chain starts on the flop of the west strip nearest its scan
       input and ends on the register of the west stage nearest its scan
       output; each tile chain starts and ends on the flops nearest its own
       scan pins, in `u_accumulator.g_lane[0].u_lane`
   * - polarity
     - the scan flops drive only QN, so a chain of odd length inverts: top
       chains 2 and 3 invert and the others do not, and of a tile's chains
       0 and 2 invert, 1 and 3 do not
   * - shift
     - `scan_en` high, `clk` at 10 ns, timed at SS and FF
   * - capture
     - `scan_en` low, timed with the `func` mode at 937.5 ps; not simulated

`scan_en` selects the scan input of every flop and enables every clock gate,
so every flop shifts on every clock edge while it is high. The shift does not
depend on `rst_n` or on any functional input, which the scan flush leaves
unknown. A shift leaves the engine in an arbitrary state, so a reset must
follow before functional use. In the `func` mode `scan_en` must be held low.
The chain lengths and polarities are those that the scan flush (the bench
of run record checks-scan) traced through the routed netlists of
release-1.4, where it gave SCAN PASS through all eight chains and through the
tile's four chains alone, and the top's lengths agree with those that its
placement stitched. Release 1.3, without spares, had even chains that did
not invert. No test patterns have been generated and no fault coverage has
been measured.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells for fixes of function after tape-out that
change metal alone. Each tile holds 20 clusters and the top 80, in the west
strip, in every channel and across the centre, and every cluster holds 4
inverters (INVx2), BUFx2 twice, BUFx4, NAND2 and NOR2 twice each, AOI21,
OAI21, XOR2, XNOR2, two scan flip-flops (SDFHx1) and a TIEHI and a TIELO
cell, all of the LVT flavour. Every cell of either level lies within 24 um
of a spare of every kind. A fix of two gates at that reach adds about 65 ps
to its path at SS (Floorplan chapter, section "Spare cells").

Every spare gate's inputs are tied to its cluster's TIELO on the net
`spare_<cluster>_tie_low`, and its output is open. A spare flop has its data
input tied, its scan enable on `scan_en`, its clock on a leaf of the tree,
and its scan input and output on a chain, so a fix that uses one keeps every
flop on a chain and needs no new clock branch. The spares draw only leakage
until used, and the spare flops the clock power of their leaves.

.. list-table::
   :header-rows: 1

   * - view
     - build output
     - content
   * - spare table
     - attn_tile_spares.tsv, sanderling_attn_spares.tsv
     - every spare of the level: name, kind, cell, site (x and y in um of
       its lower left corner), cluster, tie nets, and the ECO that used it
       (`-` for an unused spare)

A metal-only fix is an ECO on the database that each level's sign-off
judges, which ``make`` rebuilds from the frozen commit: the tile after its
ECO and final stages (final/attn_tile.odb), the top after its ECO
(route.odb). The fix is a patch under eco/, a list of connections that takes
spare pins off their tie and joins them and moved loads to the nets that it
names. ``make eco-tile`` and ``make eco-top`` apply it to a copy, route
exactly the nets that it touches on the layers that the fix names, with
every other net held as it stands, and write the level's DEF, netlist,
parasitics, GDS, timing summary, a report of the spares used and of every
net whose wires changed, and a report of the nets changed on each metal and
via layer. No cell is added, moved or removed, and no other net changes. A
spare flop can be taken: its data input leaves the tie and its output gains
loads, while its clock, scan input, scan enable and place on its chain stay.
The fix's own sign-off configuration runs the whole sign-off with the same
locked limits and a frozen table whose start is the database of the base
sign-off, keeping the base layers, the placement, the clock tree, the pins
and pin order, the outline, the ports and every layer that the fix does not
name. A fix of function gives sign-off the resynthesized netlist of the
patched RTL, against which the equivalence check compares the layout.

Release 1.5
-----------

Release 1.5 (commit ba96707, run record release-1.5) is release 1.4's base
layers with one fix in metal at the top, the pass error flag (Interface
chapter, section Pass error flag). Bit 61 of
result beat 16 of every tile is high on every tile of a pass when at least
one `seq_error` pulse belongs to that pass. Release 1.4 gives 0 there. The
tile and every port are unchanged.

The fix uses 21 spares of the top's clusters c11r3 and c10r3 (beside the
decoder) and c10r1 and c10r0 (beside the unload sequencer): three spare
flops hold the flag's registers, and 18 gates its logic. It changes the
masks M1, V1, M2, V2, M3, V3, M4, V4 and M5 of the top, and holds V5 and
every layer above. The tile's masks are those of release 1.4. The spare
table of the ECO'd top, sanderling_attn_spares.tsv in build/handoff-eco/
(``make handoff-eco``), marks the 21 used spares in its column `used` with
the name of the patch (`sanderling_attn`); every other spare stays as in
release 1.4 (run record eco-pass-error). The spares left no longer reach
497 cells of the centre's north rows within 24 um (up to 32.4 um to a NOR2),
since the fix took both NOR2 of clusters c10r3 and c11r3 and both NAND2,
the AOI21 and both flops of c11r3.

No register or port tells a release 1.4 part from a release 1.5 part. The
NPU can tell them by their behaviour: it offers a beat that is rejected
(a TAIL with no series open) ahead of a series of one pass. A release 1.5
part sets bit 61 on beat 16 of every tile of that pass, and a release 1.4
part gives 0. The probe costs one pass and one `seq_error` pulse.

Status
------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run record
   * - `attn_tile`
     - SIGNOFF PASS with ``--release`` in the release run, 28 checks pass
     - release-1.4
   * - `sanderling_attn`
     - SIGNOFF PASS with ``--release`` in the release run, 30 checks pass
       with the lock and the record compared
     - release-1.4
   * - `sanderling_attn` with the pass error flag (release 1.5)
     - SIGNOFF PASS with ``--release``, 32 checks, with the frozen check: 0
       changes of base layers, placement, clock tree, pins, outline, ports
       and V5 to Pad, no cell added, removed, resized or moved, 33 nets
       rerouted; setup +78.4 ps at SS, hold +10.3 ps at FF
     - release-1.5, eco-pass-error
   * - metal-only rehearsal of the tile
     - SIGNOFF PASS with the frozen check (V4 and above held): no cell
       added, removed or moved, 4 nets rerouted
     - release-1.5, eco-rehearsal
   * - spare cells of both levels
     - every kind within 24 um of every cell (worst 20.5 um in the tile,
       21.1 um in the top), ties, holds and clearance as planned
     - release-1.4, checks-spares
   * - static IR drop of both levels
     - passes, VDD 1.99% and VSS 1.82% against 3%
     - release-1.4
   * - flat timing across the levels
     - passes in both modes at SS and FF, every net annotated, least hold
       +33.4 ps at FF and least setup +213.3 ps at SS across a tile's edge,
       and with `scan_en` held 40 ps its least hold in `shift` is +125.0 ps
       at FF and +240.2 ps at SS
     - release-1.4, checks-flat-timing
   * - top's views against each other and the frozen die
     - the pin and supply tables of this chapter match the release 1.4 LEF
       (checks/view_pin_table.py --check), and the LEF agrees with the GDS
       and with the Liberty models' ports
     - release-1.4
   * - scan flush of both levels
     - passes on all chains of the release 1.4 netlists and of the
       rehearsal's, flops counted by Liberty function
     - release-1.4, checks-scan
   * - top's Liberty models against flat timing
     - pass at SS and FF, worst gap 1.2 ps (`seq_busy` setup at SS),
       against a tolerance of 10 ps
     - release-1.4, checks-views-timing
   * - tile's port budgets in flat timing
     - pass at SS: broadcast and reset 426.5 ps of 650, unload 504.9 of 550,
       scan in 612.5 of 700, scan out 576.8 of 600
     - release-1.4, checks-views-timing
   * - crosstalk
     - not analyzed by sign-off. The router's estimate, which is not a
       sign-off figure, misses setup on the top in `func` and meets the rest
       (table below). On the ECO'd top of release 1.5 it gives -116.4 ps on
       41 endpoints, the worst on the flag's new path (run record
       release-1.5). On release 1.3's layout the longest run of one bus net
       beside another net was 89.1 um on M6, and 51.7% of the bus wire had a
       neighbour one track away (not measured again). The pending item
       ``crosstalk`` stands for it
     - spare-cells, with the checks of bus-crosstalk, top-crosstalk
   * - cell count
     - open, 484,376 cells routed at 16 tiles against about 430,000 (top
       29,720, tile 28,416, 7,600 spares in all)
     - spare-cells, cells-account
   * - reset reach and mutant survivors
     - open, 16 of 32 removed resets show at no port, and mutants survive
       the benches in three rows of the pending list
       (``mutant-value-scales-index``, ``mutant-row-sum-flag`` and
       ``mutant-tile-valid-resets``)
     - checks-reset, bench-mutants

.. list-table:: Router's estimate of crosstalk, worst slack (ps) and endpoints below 0, release-1.4 (working build of fda0fe6)
   :header-rows: 1

   * - level and mode
     - endpoints timed
     - setup at SS
     - hold at FF
     - hold at SS
   * - top, `func`
     - 18,414
     - -57.7, 38
     - +3.1, 0
     - +21.8, 0
   * - top, `shift`
     - 25,606
     - +2,870.1, 0
     - +3.1, 0
     - +21.8, 0
   * - tile, `func`
     - 16,086
     - +7.0, 0
     - +11.2, 0
     - +27.9, 0
   * - tile, `shift`
     - 24,106
     - +7,092.1, 0
     - +11.2, 0
     - +27.9, 0

The top's share of each tile port group is read at SS in the top's own
timing, from each tile's mean clock arrival by its view, as the tile budget
cross-check reads it in flat timing. `scan_en` is constant in `func` and is
not timed.

.. list-table:: Top's share of the tile port groups at SS (ps), release-1.4 (working build of fda0fe6)
   :header-rows: 1

   * - group
     - budget
     - without the estimate
     - with the estimate
   * - `bc_*`, `rst_n`
     - 650
     - 422.7
     - 716.0 (tile 4 `bc_key[56]`)
   * - `ul_*`
     - 550
     - 508.9
     - 711.3 (tile 5 `ul_data[18]`)
   * - `scan_in*`
     - 700
     - 608.7
     - 692.5 (tile 9 `scan_in[0]`)
   * - `scan_out*`
     - 600
     - 585.2
     - 646.5 (tile 9 `scan_out[3]`)

Without the estimate the top keeps every budget. With it three groups are
over their budget, which the budgets, split for sign-off's timing, do not allow for
(Floorplan chapter, section "Crosstalk"). The items marked open above, and
crosstalk, stand in ``signoff/pending`` with their figures, as the README
lists them. Neither the Liberty models nor sign-off count crosstalk. The
estimate's figures were read by ``make bus-crosstalk-all`` on the working
build of commit fda0fe6, whose layouts the release 1.4 run rebuilds (run
record spare-cells), and the coupled runs by ``make bus-coupling`` on release
1.3's layout (run record bus-crosstalk).
