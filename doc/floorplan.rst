Floorplan
=========

Tile
----

The tile is a rectangle one die high, with its pins on the west edge (the pin
edge of an R0 tile) and its supply pins on M5 straps over its whole height.
Signals route on M2 to M5 within the M1 to M5 that the tile may use. M1 holds
the cells' own pins and rails.

Outline
~~~~~~~

The outline follows from the first synthesis at 60% utilization. Every flop is
counted as the scan flop that replaces it in the layout, because the scan flops
are part of the tile's content from the floorplan on.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 23,974, of which 7,934 flops
   * - cell area at synthesis
     - 4,023.76 um2
   * - added by the scan flops, 7,934 x 0.0729 um2
     - 578.39 um2
   * - cell area A
     - 4,602.15 um2
   * - core area at 60%
     - 7,670 um2

The die holds, from west to east, the west strip, `TILES`/2 tiles, the central
region and `TILES`/2 tiles, with a 12 um channel at each tile's pin edge, all
inside the top's margin of 2 um. The widths of the central region and the west
strip come from the top's first synthesis (14,406 cells, 2,574.9 um2 at 16
tiles). Of its 7,000 flops, 6,216 (the central units and the near tiles' equal
stages) lie in the central region, which with its share of the logic, as scan
flops and at 60%, needs about 44 um at the tile's height. It is given 45 um. The west strip holds a few
sequencer, reset and scan flops and is given 5 um.

.. list-table::
   :header-rows: 1

   * - part
     - length
   * - channels, 16 x 12 um
     - 192 um
   * - central region
     - 45 um
   * - west strip
     - 5 um
   * - sum C
     - 242 um
   * - top's margin m, on each side
     - 2 um

The rows keep 0.54 um (two rows) from the tile's north and south edges, so that
the outer rails and their vias lie inside the tile, and the core is k = 1.08 um
lower than the tile. A tile of height h is then A / (0.6 (h - k)) wide, and the
die is 16 times that plus C + 2m long and h + 2m high. Setting the length to 13
times the height gives

.. math::

   13 h^2 + (b - 13 k) h - b k - 16 A / 0.6 = 0, \qquad b = 2m (13 - 1) - C = -194

whose root is h = 105.41 um. It is rounded to an even number of rows (386), so that
both edges carry the same rail, and the width is rounded up to whole sites.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile
     - 73.602 um x 105.300 um
   * - core
     - 386 rows of 1,363 sites, 73.602 um x 104.220 um, 7,671 um2
   * - utilization at the floorplan
     - 60.0%
   * - die at 16 tiles
     - 1,423.6 um x 109.3 um, 13.02 to 1

Once the RTL is frozen, the outline is given to the flow as fixed figures and
is no longer computed.

Pins
~~~~

Every signal pin is on M4 at the west edge. The pins are spread evenly over the
edge, 1 um from each corner, in groups from north to south in the order that
the data flows, with one empty place between groups. Bits run north to south
in index order. The key group faces the query and product registers at the
north ends of the lane columns, the value and unload groups the accumulators
at their south ends, and the clock enters at mid height.

.. list-table::
   :header-rows: 1

   * - group, north to south
     - ports
     - pins
   * - key
     - `bc_valid`, `bc_kind`, `bc_key`, `bc_scale`, `bc_vscale`, `bc_ktok`,
       `bc_kq`, `bc_khalf`, `bc_krange`, `bc_kfirst`, `bc_kscl`, `bc_qsel`
     - 99
   * - tap
     - `bc_tvalid`, `bc_ttok`, `bc_tq`, `bc_thalf`
     - 8
   * - clock and reset
     - `clk`, `rst_n`
     - 2
   * - value
     - `bc_vvalid`, `bc_value`, `bc_vtok`, `bc_vq`, `bc_vpfirst`,
       `bc_vplast`, `bc_vgroup`
     - 138
   * - unload
     - `bc_usel`, `bc_ubeat`, `ul_data`
     - 134
   * - scan
     - `scan_en`, `scan_in`, `scan_out`
     - 9

The 390 pins lie about 0.26 um apart, five or six M4 tracks. A port that
belongs to no group, or a group member that matches no port, stops the
floorplan.

Power grid and taps
~~~~~~~~~~~~~~~~~~~

The rails are on M1 and doubled on M2 along every row. VDD and VSS straps on
M5, 0.12 um wide and 0.072 um apart, repeat every 5.4 um over the whole height
and are the tile's supply pins. The top reaches them from M6. Tap cells stand
every 25 um in alternate rows, with end caps at both ends of every row.

.. figure:: figures/tile_route.png
   :width: 240

   The routed tile (layout of commit bef132c, which the release 1.4 run
   rebuilds (run records spare-cells and release-1.4)), 73.6 x 105.3 um,
   with its 16 lane columns lit and its 20 spare clusters in blue.

Scan
~~~~

After the floorplan every flop is replaced by the scan flop of the same drive
and threshold (DFFHQNx1 to x3 by SDFHx1 to x3) under its own name, with its
scan enable on `scan_en`. Both store D and drive QN, so no functional net
changes. After global placement the flops are stitched into four chains by
clock gate and place. The flops are grouped by the clock gate that drives
their clock pin, each group is taken as a snake in strips of rows or of
columns, whichever gives the shorter chain, and the groups are joined end to
nearest end from the north-west corner. Chain i starts on the flop nearest
`scan_in[i]` and ends on the flop nearest `scan_out[i]`, and the rest of the
sequence is cut into four runs between them, 1,983 or 1,984 flops a chain.
The functional mode gives those ports' hops 700 and 600 ps of the period, and
cut from the sequence alone three chains started and ended inside the tile,
where the router's estimate of crosstalk put the hop from `scan_in[3]` 91.5 ps
below 0 at global route (section Crosstalk). A flop type without a scan twin,
or a clock path through anything but buffers and one clock gate, stops the
flow.

A hop between flops of one clock gate shares the whole clock path but its
last buffer, so the derates leave it about 18 ps of reconvergence credit,
against about 5 ps for a hop between two gated branches. The first order by
place alone crossed between groups on 4,992 of the 7,930 hops and needed
3,241 hold buffers at the clock tree stage, where the order by clock gate
needs 549 (run record tile-scan-order).

Lane columns
~~~~~~~~~~~~

The placement script places every lane register in one of 16 columns, one a
lane, before global placement, and fixes them there. The other cells are
placed around them. The registers are found by their names in the synthesized
netlist. A unit that matches no flop, or lanes of unequal size, stop the flow.

.. list-table:: Registers of a column, north to south
   :header-rows: 1

   * - unit
     - register
     - order
     - flops
   * - query
     - `u_query.g_lane[l].g_quarter[q].query[b]`
     - bit, then quarter
     - 16
   * - product
     - `u_dot.g_lane[l].product[b]`
     - bit
     - 8
   * - score buffer
     - `u_score_buffer.g_lane[l].g_half[h].entry[b]`
     - bit, then half
     - 30
   * - accumulator
     - `u_accumulator.g_lane[l].u_lane.g_row[r].accumulator[b]`, and its
       saturation flag as bit 32
     - bit, then row
     - 132

Each column holds 186 flops, 2,976 in all. Lane l's column stands in the
middle of the l-th sixteenth of the core, lane 0 nearest the pin edge, so the
columns are 4.600 um apart. Its flops are spread evenly over the 386 rows,
about one every two rows, and a flop that meets a tap takes the nearest free
site in its row. The flow writes each scripted flop's site to columns.tsv and,
after placement, its distance from that site to columns.rpt, for every run.

Top
---

The die is 1,423.818 um by 109.620 um, 12.99 to 1. From west to east it holds
the west strip (5.022 um), tiles 0 to 7, the centre (45.036 um, x = 691.902
to 736.938 um) and tiles 8 to 15, with a channel of 11.988 um at each tile's
pin edge, inside a margin of 2.160 um. The margin is the next multiple of
2.16 um above 2 um, the smallest step on which the rows and the kit's M4 and
M5 tracks all repeat, so that the tiles' M4 pins land on the top's tracks.
Tiles west of the centre are mirrored (MY) and those east of it are not (R0),
so every pin edge faces the centre. The figures are those of run record
top-floorplan.

.. figure:: figures/top_route_west.png
   :width: 480

   The west end of the routed top (layout of commit fda0fe6, which the
   release 1.4 run rebuilds (run records spare-cells and release-1.4)): the
   west strip, tiles 0 to 3 and their channels, with the M5 to M7 signal
   wires and the spare clusters lit.

The regions are inclusive. The west stage stands in tile 3's channel and the
east stage in tile 12's, each in the half of its channel (4.968 um) that faces
its tile's pins, and both near stages stand in the centre. The margins above
and below the tiles are blocked on M1 to M5. Before global placement, the
1,540 registers of the stages that drive or collect tile pins are placed in
the row of their pin, at the edge of their region that faces it.

Repeaters
~~~~~~~~~

Every long bus of the top is repeated by a BUFx4_ASAP7_75t_L in each
channel that it passes, on M6 between channels with M5 and M7 for the drops.
The repeaters are placed and fixed by the repeater stage (flow/top/repeaters.tcl)
before timed placement, with the stage registers, and repair may neither
remove nor resize them. A repeater stands in the row of its bus, away from
the channel's ends, at a place that shifts from row to row so that the via
stacks of neighbouring buses use different tracks. Loads in its channel, such
as the tile's own pin, and all loads beyond it hang on its output.

.. list-table:: Repeated buses at 16 tiles, one side (the other is its mirror)
   :header-rows: 1

   * - class
     - from
     - to
     - channels with repeaters, west side
     - bits
     - repeaters, both sides
   * - source
     - source registers in the centre
     - halfway stage in the channel of tile 3
     - 6, 5 and 4
     - 258
     - 1,552
   * - far
     - halfway stage
     - tiles 3 to 0
     - 2 and 1
     - 252
     - 1,008
   * - near
     - equal stage in the centre
     - tiles 7 to 4
     - 6 and 5
     - 252
     - 1,008
   * - merge
     - `ul_data` of tiles 0 and 1, and of tiles 4 and 5
     - the merge gates of the halfway stage, and of the centre
     - 1 and 2; 4, 5 and 6
     - 128 a tile
     - 2,048
   * - return
     - return registers of the halfway stage
     - the centre's merge
     - 4, 5 and 6
     - 128
     - 771
   * - other
     - west strip (reset, sequencer)
     - centre and stages
     - 0 to 6
     - 4
     - 22

The repeater's drive and intrinsic delay are fitted to its SS tables (0.63 V,
100 C) and the wire is priced with the kit's own values, which serve every
corner. flow/top/repeater_spacing.py prints the derivation:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - M6, the kit's values
     - 11.86 ohm and 0.176 fF a micron
   * - the kit's average signal wire, which placement estimates use
     - 32.32 ohm and 0.173 fF a micron
   * - BUFx4 at SS, input slew 40 ps
     - 0.526 fF input, 1.154 kOhm drive, 37.4 ps intrinsic delay
   * - segment of least delay a micron on M6, sqrt(2 (t0 + R Cin) / (r c))
     - 191 um
   * - channel pitch (tile and channel)
     - 85.59 um
   * - stage of one pitch, with a 0.74 fF tile pin (the largest `bc_` pin)
     - 65.4 ps on M6 (0.76 ps a micron), far-end slew 59 ps
   * - stage of two pitches
     - 107.1 ps on M6 (0.63 ps a micron), far-end slew 123 ps

.. figure:: figures/top_repeaters.png
   :width: 600

   Tiles 5 to 7 with their channels and the west part of the centre, routed
   (layout of commit fda0fe6 (run record spare-cells)), with the plan's
   repeaters and the spare clusters lit. The repeaters' places shift from row to row across each
   channel, and tile 7's channel, next to the centre, holds none.

Repeaters stand only in channels, the centre and the west strip, since the
tiles fill the core's height, so a segment spans one or two channel pitches.
Two pitches lie nearest the optimum, and with a repeater driving them both
models stay under the 320 ps slew limit. A bus, however, also leaves a tile's
`ul_data` output, which drives weaker than a repeater (177 ps of transition
at 46 fF in the tile's SS view), and leaves a register or turns to another
row. With repeaters every second channel, the placement estimates broke the
slew limit on 1,557 segments, 996 of them from tile outputs, and repair added
2,960 buffers beyond the 2,299 planned. A repeater in every channel broke it
on 80, so the plan takes one pitch, at 0.76 ps a micron and about 20% more
delay than two pitches. The registers that drive a repeated bus are sized to
SDFHx4, which drives like the repeater (1.28 kOhm against 2.55 kOhm for
SDFHx1), and the gates at the ends of a bus that belong to no region are
kept in the region where the plan takes them. Left free, the centre's merge
of both sides' returns was placed midway between the last repeaters of the
two sides and doubled the run of one of them.

Kept in the rows of their pins, the buses crowd the unload group's rows over
the tile next to the centre. There the merges of three tiles, the far
stage's return and a few stage bits, about 518 wires, meet about 547 M6
tracks (35 um at the 64 nm pitch), and the global route of that try left an
estimate of 14,147 router violations (run record top-repeaters). The return
buses and the merges that run on into the centre are therefore spread over
the core's height, the k-th of a class in row 149 k modulo 386, which puts
at most one in a row. A spread merge first passes a repeater in its tile's
own channel, in the pin's row, so that a repeater and not the tile's output
drives the turn to the spread row. Without it, the turn drew three repair
buffers a bit and the merge from tile 11 took 548.9 ps of the 550 ps unload
budget.

The stage delays leave the tile's port budgets their margin. The longest
chain into a tile, from the near stage to tile 4 or from the halfway stage to
tile 0, has two repeaters and three segments, about 70 ps of clock to output
and 200 ps of wire and repeaters at SS, against the 650 ps budget of the `bc_`
inputs. The longest merge, from tile 4, has three repeaters and the merge
gate, about 250 ps against the 550 ps of `ul_data`. The source and
return buses run between top registers over about 350 um, four segments or
about 330 ps with clock to output and setup, against the 937.5 ps period.
The budget cross-check against flat timing measures each class on the routed
layout (Constraints chapter).

Crosstalk
~~~~~~~~~

Sign-off times no coupling between wires. The router has an estimate of its
own, which checks/bus_crosstalk.tcl reads on both levels in both modes
(``make bus-crosstalk-all``, run record bus-crosstalk). By the router's help
for its sign-off aim, late edges go by each net's share of wire and by the
nets around it whose timing windows meet them, and early edges by that share,
the input's slew and the gate. The term reads no extracted coupling. On the
worst setup path of release 1.2 (``make xtalk-term``) it added 188.3 ps. It
added as much with the drivers of the 38 nets that the extractor couples to
the path held still, and 11.6 ps with every other register, tile and input
held still. The windows that it counts are therefore those of the whole die,
and in the functional mode nearly all of them meet, since every bus launches
at the clock. The term then acts as a surcharge on each stage in proportion
to the delay that the stage spends on wire: 30 to 60% on a stage into a long
wire, 35 to 145 ps on a register or tile output that drives a long first
segment, and about 40 ps on the last arc into every endpoint. Early edges
lose 2 to 10 ps.

Spacing, shields and bit order change which nets lie one track away, so they
cannot move either reading. They would cut only the extracted coupling.
Interleaving the outward source buses with the inward returns would not even
do that in time, since the two switch in windows that meet over tiles 5, 6, 9
and 10 (design review DR-24). The M6 budget at the busiest cut of release
1.2, over tile 7, leaves no room for them on every bit of the spread classes
(``make track-budget``):

.. list-table:: M6 tracks over tile 7, layout of release 1.2 (run record bus-crosstalk)
   :header-rows: 1

   * - use
     - tracks
   * - core height at the 64 nm pitch
     - 1,645
   * - supply straps
     - 133
   * - source and near buses (249 and 248 bits)
     - 504
   * - merge and return buses (254 and 123 bits)
     - 378
   * - unload bits without a repeater, scan, far and other
     - 147
   * - clocks and other signals
     - 6
   * - free
     - 477

A shield or an empty track beside each merge and return bit takes 378 of the
477 free tracks, one on each side 756.

.. figure:: figures/top_tracks.png
   :width: 700

   M5 to M7 over 20 x 12 um in the middle of the core at the busiest cut,
   over tile 7, drawn by ``make track-picture`` on the layout of commit
   4fe47b6 (run record top-crosstalk): source buses green, near cyan, merge
   magenta, return red, the M6 straps wide. The cures lie in the cells that
   drive these wires, so the tracks keep the order and spacing of release
   1.2 (1,015 bus bits on 1,020 tracks, 489 free).

The cure of every class therefore lies in the stages themselves:

.. list-table:: Cure of each class
   :header-rows: 1

   * - class
     - setup
     - hold
   * - source, far, near, merge, return, reset and sequencer, other
     - repair aimed at the estimate in the ECO, sizing the drivers of long
       wires and buffering them, since the term falls with the delay of each
       stage into its wire
     - hold repair aimed at the estimate in the ECO, with delay cells, since
       only the gate and the input's slew move the early reading
   * - scan, top
     - each chain starts on the west strip flop nearest its scan input and
       ends on the west stage register nearest its scan output (section Scan)
     - as above, and the flow repairs hold from `scan_en`
   * - tile, all paths
     - each chain starts and ends on the flops nearest its scan pins, and
       repair aims at the estimate from global route on
     - hold repair aimed at the estimate at global route and in the ECO

The small try on release 1.2 (``make xtalk-term``) sized the three planned
repeaters of the worst return path from BUFx4 to BUFx8 in the timer. Setup
rose by 46.9 ps without the estimate and by 57.7 ps with it, so the term fell
with the stages' delay, as the table assumes. The repairs aim at the
estimate through the tools' hook (``XTALK_REPAIR=1``). The top's ECO repairs
setup once more as sign-off times it, because repair aimed at the estimate
leaves the paths that it cannot close as they are. The top's global route is
not repaired under the estimate. There it read 3,681 endpoints below 0 on
estimated wires, and the cells that repair added left 3,019 violations to the
detailed router (run record top-crosstalk). The planned repeaters stay BUFx4,
since BUFx8 throughout took the estimate's setup from -60.1 to -119.4 ps.

With these cures the estimate meets setup and hold on the tile in both modes
(+13.1 ps and +9.2 ps) and hold on the top (+6.8 ps at FF, +15.2 ps at SS),
and leaves the top's setup at -24.7 ps on 81 endpoints (run record
top-crosstalk, commit 4fe47b6). Three limits remain. The term adds about
40 ps to the last arc into every endpoint, which no cure in the stages can
take back, and 30 to 60% to every stage into wire, which repair can only
partly buy back. The eight chains have a flop beside the scan ports at one
end only, since the west strip holds eight, so the output hop from the west
stage keeps the port's 500 ps over 300 um. And the tile's port budgets were
split for sign-off's timing: with the estimate on the top's side alone the
top takes 699.1, 712.2, 724.3 and 668.1 ps of the 650, 550, 700 and 600 ps
that the tile leaves it (design review DR-20). A tree aimed at 50 ps met the
estimate on the whole top, but its clock tree stage padded a tile's scan
output hop past that group's budget without the estimate.

The cures cost cells and power rather than tracks. The repairs aimed at the
estimate add 2,429 cells to each tile (1,562 of them hold buffers) and 526 to
the top, and take the routed design to 485,372 cells against 456,440, and the
workload power to 267.0 mW against 260.6 mW (run records cells-account and
power-workload, commit 17016ae). Spacing, shields and bit order would have
cost tracks without moving the estimate. The longest run of a bus net beside
another net is 89.1 um on M6 and 51.7% of the bus wire has a neighbour one
track away (``make bus-coupling``), against 94.1 um and 52.2% in release 1.2.

Power grid
~~~~~~~~~~

The top's rows carry the tile's M1 and M2 rails and M5 straps every 5.4 um.
M6 straps of 0.288 um every 10.8 um join the tiles' M5 straps, and M7 straps
of 0.544 um every 21.6 um carry the stacks. The west strip, every channel and the centre
get further M7 pairs about 10.8 um apart (21 pairs at 16 tiles), none over
the tiles, because the drop was mostly along the M6 straps between M7 straps
(run record top-ir). The broadcast runs on M6 and its
drops on M7, so those two layers hold only sparse straps. M8 and M9 carry no
signal and form the mesh, with straps of 1.6 um every 10.8 um on M8 and every
21.6 um on M9. The M9 straps are the macro's supply pins, where the NPU grid
lands.

.. figure:: figures/top_ir.png
   :width: 800

   Static drop on VSS at the cells of the routed top with the M7 pairs beside
   the tiles, at the power of sign-off's ir step on the layout of commit
   4fe47b6 (run record release-1.3), 1.59% worst by the flow's own analysis,
   drawn by ``make ir-map-top``.

Scan
~~~~

The top's 7,000 flops are swapped for their scan twins after the grid and
stitched by clock gate and place after global placement into eight chains
from `scan_in[c]` to `scan_out[c]` on the west end. The flops of each clock
gate (the 16 result FIFO entries of 129 flops) form one unit, and each of the
4,937 ungated flops a unit of its own. The units are taken in a serpentine of
10 um columns, and the sequence is cut at unit ends into blocks of about 50
flops, which are dealt to the sixteen halves of the chains in turn. Chain c
takes its blocks in place order on its way east, threading the four chains
of tile 2c, and on its way back those of tile 2c + 1. It starts on the flop
of the west strip nearest `scan_in[c]` and ends on the register of the west
stage nearest `scan_out[c]`. The west strip holds only eight flops, so the
chains cannot both start and end there. The functional mode gives the ports'
hops 500 ps of the period, and the west stage, 300 um from the ports,
launches with the tiles' early clock, which leaves the output hop the more
time. Release 1.2 ended every chain in the strip, so each started on the
centre's westmost block, 690 um from its port. That hop was the top's worst
sign-off path (+19.4 ps) and, with the router's estimate of crosstalk, its
worst path by far (-156.6 ps, section Crosstalk). Most hops lie within one
gate's flops or between neighbouring ungated flops, which share the last
branches of the clock tree. Dealt flop by flop, as first
built, neighbours in a chain lay 16 flops apart and needed 4,134 hold
buffers (run record cells-account). A lockup latch follows each tile on
its chain, halfway from the tile's scan pins to the next element, so the hop
out of the tile holds across the skew between the tile and the top.

Spare cells
-----------

Both levels carry spare cells from their first layout, so that a later fix
of function can be made in metal alone, with the base layers of both levels
unchanged. The spares stand in clusters, each holding every kind, on a grid
that puts every cell of a level near a cluster.

Kinds
~~~~~

The kinds follow from the fixes that the design could plausibly need after
tape-out, unit by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - plausible fix
     - gates and registers it takes
   * - packet decode
     - a field compared or checked once more, a beat kind decoded anew
     - XOR or XNOR for each compared bit, NAND, NOR, AOI21 or OAI21 to join
       the result into a valid or error term
   * - result link and unload
     - a flag on the result beat set or cleared in one more case, a flag
       retimed by one cycle
     - AOI21 or OAI21 on the flag's term, a flip-flop for the cycle
   * - sequencer
     - a handshake qualified by one more condition, a pulse delayed
     - NAND2 or NOR2 on the ready or valid term, a flip-flop
   * - tile lane
     - a rounding or saturation bit (rescale, saturating add, row sum)
     - XOR for the rounding carry, NAND or NOR to detect the limit, AOI21
       or OAI21 to select it
   * - reset
     - one more stage on a local reset, a reset with too little drive
     - a flip-flop, a buffer of the larger strength
   * - any
     - the polarity of a term, a long or loaded net of a fix
     - an inverter, a buffer of either strength

Every cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - width
   * - inv
     - INVx2_ASAP7_75t_L
     - 4
     - 0.216 um
   * - buf
     - BUFx2_ASAP7_75t_L
     - 2
     - 0.270 um
   * - buf4
     - BUFx4_ASAP7_75t_L
     - 1
     - 0.378 um
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 2
     - 0.324 um
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 2
     - 0.324 um
   * - aoi21
     - AOI21x1_ASAP7_75t_L
     - 1
     - 0.432 um
   * - oai21
     - OAI21x1_ASAP7_75t_L
     - 1
     - 0.432 um
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 1
     - 0.594 um
   * - xnor2
     - XNOR2x2_ASAP7_75t_L
     - 1
     - 0.594 um
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - 1.350 um
   * - tiehi
     - TIEHIx1_ASAP7_75t_L
     - 1
     - 0.162 um
   * - tielo
     - TIELOx1_ASAP7_75t_L
     - 1
     - 0.162 um

That is 19 cells of 8.154 um in all, 2.20 um2 a cluster. Four inverters
give two pairs, one for the polarity of a term and one to spare. XOR2x2 and
XNOR2x2 are narrower than their x1 cells. Every spare is of the first Vt,
that of the flops and the clock buffers. A fix's timing at the reach below
needs no faster cell, and spares of SLVT would add leakage and count against
the SLVT share for cells that switch only once used. A metal-only fix cannot
change a cell's Vt.

The spare flip-flops are the scan twin that every functional flop uses. A
fix cannot add a clock branch in metal alone, so each spare flop is clocked
by the tree in the base layout, ungated. In the tile its clock pin is on the
clock root before the tree is built, and the tree builder gives it a leaf
like any other flop. In the top it hangs on the nearest leaf that reaches
`clk` through buffers alone, once the tree is built for the other sinks: as
sinks of their own, the 160 spare flops across every channel moved the tree
so that the tiles' clock pins came 38 ps early against the near stages, past
the unload group's budget (run record spare-cells). Its data input is
tied low, its scan enable is on `scan_en`, and it is stitched into a chain
with the other flops before the chains are cut, so a fix that uses one keeps
full scan without restitching.

Reach and grid
~~~~~~~~~~~~~~

A fix fetches a spare from the nearest cluster and brings its output back,
so it adds up to twice the reach R of wire to its path. At SS, INVx2 of the
first Vt takes 1.27 ps for each fF of load (its delay table at a 20 ps input
slew), and the kit's placement RC gives 32.3 ohm and 0.173 fF for each um of
signal wire. With R = 24 um a spare drives 48 um of wire, 8.3 fF, and with
its load about 10.5 fF, in about 36 ps, plus 6 ps of the wire's own delay.
The second gate of a fix, beside its load, takes about 15 ps, and the longer
net of the fixed driver about 8 ps more. A fix of two gates at the reach
then costs about 65 ps at SS, 7% of the 937.5 ps period, which a path of
either level with that slack can take. R = 24 um is the reach at both
levels: every cell lies within 24 um (between cell centres, Manhattan) of a
spare of every kind.

In the tile the clusters stand on four columns, each halfway between two
lane columns (between columns 1 and 2, 5 and 6, 9 and 10, 13 and 14, at 9.2,
27.6, 46.0 and 64.4 um from the core's west edge), and five rows 20.84 um
apart. A cell then lies at most 9.2 um across and 10.4 um along from a
cluster's centre, 19.6 um, and the cluster's own spread adds about 2 um. A
cluster's slot is 3 um wide. Each lane column's span over the whole core
height, up to 1.8 um where a column flop stands aside at a tap, is kept free
of spares, so no spare stands in a column's sites or between them.

In the top the clusters stand in four rows 26.3 um apart, and in columns no
more than 15 um apart across each space between tiles, with 1 um kept clear
of each tile: one column in the west strip, one in each of the 14 channels
between two tiles, and five across the centre with the channels of tiles 7
and 8 (69 um). A cell there lies at most 7.5 um across and 13.2 um along
from a cluster's centre, 20.7 um, with the spread on top. The clusters take
only sites that no fixed cell holds, so they keep clear of the stage
registers placed beside the tile pins, and each planned repeater keeps one
site on either side and the rows above and below it free, so that no spare
abuts one. ``make check-spares`` holds both levels to this plan (run record
checks-spares).

Placement and ties
~~~~~~~~~~~~~~~~~~

The placement stage of each level creates the spares after global placement
and before the scan chains are stitched (flow/spares.tcl, called from each
level's placement script with the level's cluster centres). The cells of a
cluster, widest first, take the free site nearest the cluster's centre in
the rows nearest it, and are fixed there (FIRM), so that no later stage
moves them. Every input of a spare gate and the data input of each spare
flop is tied to the cluster's own TIELOx1, on the net
`spare_<cluster>_tie_low`, and every gate output is left open. The TIEHIx1
is a spare source of a 1, with its output open.

Every spare but the flip-flops, and every tie net, is held (dont_touch)
against repair, resizing, buffering and removal by the later stages. The
flip-flops are not held, since the tree builder stops on a held flop. They
are kept by the flow's own means: each drives the next flop of its chain, so
no stage removes it as unloaded. Spares stay out of the top's placement
regions, which a cluster may straddle. The spares are connected to the
supply grid with the other cells, and count in the drop analysis and in
the power figures.

Metal fixes
~~~~~~~~~~~

A fix rewires spares and the nets that it taps, and nothing else. The ECO
stage routes the touched nets alone, with every other net held as it stands,
so the masks that a fix changes are the layers on which the touched nets run,
their old wires included, and the vias between them. A touched net loses its
whole wire and is routed again, and its pins are reached through M1 and V1
as in the base layout.

The layers of a fix follow from the lengths of its nets and the routing near
its clusters. Nets between the cells of one cluster, or between two
neighbouring clusters 13 to 15 um apart, fit on M2 to M4. A net from the
decoder's clusters to the unload sequencer's runs 50 to 70 um north to
south, over the centre, where M3 carries the pin access of the centre's
dense logic, and M5 is the next vertical layer. The old wires of the tapped
decoder nets also reach M5. The pass error flag of release 1.5 is therefore
routed on M2 to M5, and it changes M1, V1, M2, V2, M3, V3, M4, V4 and M5 of
the top. V5 and every layer above it, M6 to M9 with their vias, are held,
and the ECO's frozen table holds them. The tile's rehearsal is routed on M2
to M4, and holds V4 and above.

.. list-table:: Masks of the release 1.5 fix (top)
   :header-rows: 1

   * - layers
     - state
     - nets with shapes changed
   * - M1, V1, M2
     - changed
     - 33, every touched net
   * - V2, M3
     - changed
     - 32
   * - V3, M4
     - changed
     - 31
   * - V4, M5
     - changed
     - 24
   * - V5 to M9, V9, Pad
     - held
     - 0

The counts are those of the ECO stage's layer report in the release run of
commit 865807c, byte for byte those of the working build (run records
eco-pass-error and release-1.5).

Names and hand-off
~~~~~~~~~~~~~~~~~~

A spare is named `spare_<cluster>_<kind>_<index>`, the cluster by its column
and row (c2r3), the kind as in the table above, so that a fix's script
finds spares of a kind near a place by query. Each level's final stage
writes a table of every spare (name, kind, cell, site, cluster and tie
nets) as a hand-off view beside the others.

.. list-table:: Amount
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of the level's cells
     - spare area
     - share of the core's free area
   * - tile
     - 20
     - 380
     - 1.34% of 28,416
     - 44.0 um2
     - 0.57% of 7,670.8 um2
   * - top
     - 80
     - 1,520
     - 5.11% of 29,720
     - 176.1 um2
     - 0.69% of 25,468.5 um2

The tile's outline does not change. Its utilization, taps included, is 65.9%
with the spares against 66.1% in release 1.3, since its placement moved with
them and needed 370 fewer hold cells. The macro holds 16 x 380 + 1,520 =
7,600 spare cells, 1.6% of its 484,376 (cell account of run record
spare-cells, working build of commit 4d7c947).
