Design plan
===========

Sanderling-ATTN computes online-softmax attention for the NPU with int4 keys
and queries and FP8 values. In one pass it holds up to `TILES` query rows of
one 64-dimension head, streams the head's keys and values past them once from
the scratchpad, and sends each row's unnormalized output and row sum to the
vector unit, which does the divide. The macro is built in ASAP7 for a clock of
937.5 ps. It contains no SRAM macro, and the queries, scores, value scales,
accumulators and results are all held in flip-flops.

The design has two levels. The tile `attn_tile` holds one query row. It is
hardened once and placed `TILES` times. The top `sanderling_attn` holds the
stream input, packet decode, value delay, broadcast pipeline, result unload and
sequencing, and is laid out flat around the tiles. `TILES` is a parameter of
the top with the values 12, 14 and 16, and 16 is planned. Queries per pass
equal `TILES`.

.. list-table:: Names
   :header-rows: 1

   * - item
     - name
   * - top level, its module and its sign-off configuration
     - `sanderling_attn`
   * - tile level, its module and its sign-off configuration
     - `attn_tile`
   * - clock port and SDC clock, both levels
     - `clk`
   * - reset port, both levels
     - `rst_n`
   * - modes
     - `func`, `shift`
   * - port groups of the top
     - `kv_` stream in, `res_` result link, `seq_` sequencer, `scan_` test
   * - port groups of the tile
     - `bc_` broadcast in, `ul_` unload out, `scan_` test
   * - sizing parameter
     - `TILES`

Stream and pass
---------------

A beat of the stream carries one quarter of a key row (16 int4 values), one
quarter of a value row (16 E4M3 values) and a sideband with scales, query loads
and configuration. A token takes four beats, and a block of 16 tokens takes 64.

A pass opens with a CONFIG beat and 64 QLOAD beats that fill the query
registers, and then carries its key blocks. Values run one block behind the
keys, so the last value block of a pass rides on the QLOAD beats of the next
pass, or on the TAIL block that closes a series of passes. The value scales of
a group of 32 tokens ride on the key block before the group's first value. The
QLOAD section always has 16 slots, and slots at or above `TILES` are discarded,
so the stream format does not depend on the tile count. The software folds the
factor log2(e)/8 into the query scale, so every score is already in the log2
domain.

The engine accepts one beat a cycle, and each tile finishes one key every four
cycles. The results of a pass are read out while the next pass runs. Formats,
decode rules, stalls and the arithmetic are specified in the Interface chapter.

Tile
----

Every tile input goes straight to a flop, and every tile output comes from a
flop. The units, in data-flow order, are listed below with their registers.
Register counts follow from the widths in the Interface chapter where it gives
them and are estimates elsewhere.

.. list-table:: Tile units
   :header-rows: 1

   * - unit
     - function
     - registers
     - bits
   * - input registers
     - every `bc_` input of the key, tap and value groups and the unload
       request
     - one flop a port bit
     - 251
   * - query register
     - 64 int4 values and the BF16 query scale, loaded by the QLOAD beats
       selected for this tile
     - query, query scale
     - 272
   * - dot product
     - 16 int4 products a beat, a 16-input adder tree and the sum of four
       quarters, one key every four cycles
     - products, partial sums
     - about 160
   * - score scaling
     - dot product times query scale times key scale into signed Q8.8,
       rounded to nearest even and saturated. The product of the two scales
       is formed at the key's quarter 0 and travels with the dot product.
     - scale product, pipeline
     - about 140
   * - score buffer
     - two halves of 16 scores with a mask bit each. One half is written by
       a key block while the other is read for the block before it.
     - 2 x 16 x 17
     - 544
   * - running maximum and 2^x
     - block maximum, running maximum as an integer, rescale shift, a 64-entry
       table of 2^x on the top six fraction bits, probability in E4M3
     - key-side and value-side maximum and shift, pipeline
     - about 75
   * - value scales
     - pending set loaded from the even key block, active set copied at the
       first value of the group
     - 2 x 64 x 5
     - 640
   * - PV lanes
     - 16 lanes multiply the probability by a value and its power-of-two
       scale and align the product to 14 fraction bits, truncated. The
       row-sum addend is formed beside them.
     - products, exponents, aligned addends
     - about 770
   * - accumulators
     - 64 dimensions and the row sum, 32-bit saturating with 14 fraction bits,
       and a sticky saturation flag each
     - 65 x 32 and 65 flags
     - 2,145
   * - result bank
     - copy of the accumulators, maximum and flags at the end of a pass, read
       by the top
     - 65 x 32, maximum, 65 flags
     - about 2,160
   * - unload output
     - one 128-bit result beat for each unload request that selects the tile,
       and 0 otherwise
     - `ul_data`
     - 128
   * - control
     - flag decode, clock gate enables
     - 
     - about 50

The tile thus holds about 7,300 flops.

Lane l holds query values l, 16 + l, 32 + l and 48 + l, score l of each half of
the score buffer, the products of lane l and the accumulators of the same four
dimensions. Accumulator row r holds quarter r of the dimensions, so a row
returns every fourth cycle. Its read, rescale, add and saturation close within
those four cycles, and the alignment of the PV product happens ahead of the
loop.

The running maximum changes only at block boundaries. The key side computes
the new maximum and the shift when the last score of a block is written. The
value side has its own maximum and shift registers, loaded at the first value
of the block, so the key side can move on to the next block while the
probabilities of the last one are still being formed. Each accumulator is
shifted right by the block's shift at its first update in the block.

A query register bit is read only in the cycle after the key beat that uses it
enters the tile, because the QLOAD of the next pass can reach tile 0 two cycles
after the last key beat. The query index and head of a result come from the
top, not from the query register.

A tile holds no pass configuration and no counter of tokens. The top sends
key-side flags with each key beat and value-side flags with each value beat
through the value delay, and a tap of that delay ahead of the value lanes
starts each probability. At the end of a pass the result bank captures each
accumulator row as its last update is written, so the next pass can start at
once.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
     - region
     - registers (estimate)
   * - stream input
     - registered valid/ready with a two-entry skid buffer, so `kv_ready` comes
       from a flop
     - centre
     - 520
   * - packet decode
     - checks each beat's kind against the pass state, keeps the current and
       the previous pass's configuration, forms the per-beat flags and the
       QLOAD select of each tile, and reports errors on `seq_error`
     - centre
     - 400
   * - value delay
     - free-running delay line of D stages of about 138 bits for the value
       lanes, value valid and value-side flags, with an early tap
     - centre
     - 2,100
   * - broadcast pipeline
     - a source register for each side, one stage in the channel halfway along
       each side, and an equal stage at the centre for the near half
     - centre, channels
     - 1,560
   * - result unload
     - the unload sequencer, which keeps the head of each pass from the capture
       of its banks to its last result beat, an OR-merge chain through the
       channels with a return stage halfway along each side and an equal stage
       for the near half, and the centre merge
     - centre, channels
     - 690
   * - output FIFO
     - credit-based reads, so `res_ready` can stop the link at any beat, and
       the output register
     - centre
     - 2,200
   * - sequencing
     - `seq_enable`, `seq_busy`, `seq_done`, `seq_error`, and the stall of a
       pass's last value block while the banks of the pass before are read
     - west strip, centre
     - 40
   * - reset pipeline
     - carries `rst_n` from the west end to every region in the same number of
       stages
     - west strip, centre, channels
     - 20

The top holds about 7,500 flops. Every tile receives its own QLOAD select and
unload select bit, so all tiles are the same hardened block with no strapped
inputs.

The broadcast pipeline gives every tile the same latency from the source
register to the tile's input register. Far tiles take the stage in the channel
halfway along their side, and near tiles an equal stage at the centre.
The unload return is built the same way, so every tile has one round trip R.
The value of D, the round trip and the FIFO depth are fixed in the Interface
chapter, section "Top pipeline".

Clocks and modes
----------------

There is one clock, `clk`, at both levels. Every flop is a scan flop, and the
clock gates are ASAP7 ICG cells behind a wrapper with the test enable on
`scan_en`. They gate the query register, the score buffer halves, the value
scale sets, the accumulator rows when no value beat is present, the result bank
and the output FIFO.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - period
     - `scan_en`
     - use
   * - `func`
     - 937.5 ps
     - low
     - operation, setup at SS and hold at SS and FF
   * - `shift`
     - 10 ns
     - high
     - scan shift, timed at SS and FF

ASAP7 scan flops have only an inverted output and no asynchronous reset. The
tile has four chains and the top eight, each threading a share of the tile
chains and the top's own flops, with a lockup latch after each tile on its
chain.

Reset
-----

`rst_n` is synchronous and active low. It enters at the west end and is
registered there, and the top carries it through the same number of stages to
every region (the west strip, the centre, both sides and every tile), so every
region enters and leaves reset in the same cycle. No port accepts a transfer
while the logic behind it is in reset. A clock gate whose group holds flops
with a reset has the local reset in its enable, so that a synchronous reset
always reaches them. Datapath registers without a reset reach no control output
before they are written. The minimum length and the state after reset are
specified in the Interface chapter, section "Reset".

Floorplan
---------

The die is one tile high and about 13 times as long. From west to east it holds
a west strip for the sequencer, reset and scan flops, `TILES`/2 tiles, the
central region of the top, and `TILES`/2 tiles. Every tile has a plain channel
of at most 12 um on its pin edge. The tiles span the full core height, so no
short rows form above or below them.

Tiles east of the centre are placed R0 with their pins on their west edge.
Tiles west of the centre are mirrored (MY), so every tile's pins face the
centre. The channel on a tile's pin edge holds that tile's broadcast taps and
its stage of the unload merge, and the channels halfway along each side also
hold the side's broadcast and return stages. The central region holds the
stream input, decode, value delay, source registers, the equal stages of the
near tiles, the unload merge and the output FIFO.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - edge
     - pins
   * - `kv_`
     - north, over the central region
     - 258
   * - `res_`, `clk`
     - south, over the central region
     - 132
   * - `seq_`, `rst_n`, `scan_`
     - west end
     - 22
   * - tile `bc_`, `ul_`, `clk`, `rst_n`, `scan_`
     - the tile's pin edge, on M4
     - 390

The 258 pins of the north edge take about 33 um at two M7 tracks a pin, within
the 43 um of the central region. The 390 tile pins use about a third of the
2,170 M4 tracks of the tile's edge at two tracks a pin.

Lane columns
~~~~~~~~~~~~

The placement script puts every lane register of the tile (query, score
buffer, products and accumulators) in 16 bit-sliced columns, one per lane,
running north to south in bit order with lane 0 nearest the pin edge. The rest
of the logic is placed around them. A lane holds about 194 such flops (16 query
bits, 34 score buffer bits, about 16 product bits and 128 accumulator bits),
which take about 52 um of the 105 um column height at one flop a row. After
routing and after the last ECO every scripted flop must lie within 1 um of its
scripted site, and a report gives the distances for each run.

Routing layers
~~~~~~~~~~~~~~

Tiles route signals on M1 to M5 and have their pins on M4. The top routes on M1
to M7. It carries the broadcast and unload buses east and west on M6 over the
tiles, and in each channel the taps leave M6, run north or south on M7 and come
down through M5 to the tile's pins. M8 and M9 carry power.

Clock tree
----------

`clk` enters mid-south over the central region. The tree is a balanced trunk
from the entry to both ends of the die, with branches to the top's rows, the
channels, the west strip and every tile's clock pin.

Each tile's clock pin is a sink of the trunk that carries the tile's own
insertion delay, read from the tile's Liberty view. The top's registers are
therefore clocked that much later than the tile's clock pin, at the same time
as the tile's internal registers. This matters for every register that talks
to a tile (broadcast source and stages, unload return stages and merge). Were
they clocked at the tile's clock pin, every top-to-tile path would miss hold at
FF by about the tile's insertion delay. The figure, read from the routed
tile's views, is given in the Interface chapter, section "Top pipeline".

Port budgets count from the mean clock arrival at the registers, so the
insertion delay is not part of them. Every port register must lie within 47 ps
(5% of the period) of that mean at every corner. The balanced trunk gives the
`seq_` and `rst_n` registers in the west strip, about 700 um from the entry,
the same delay as the `kv_` and `res_` registers at the centre. The clock pins
of all registers see at most 60 ps of slew at the typical corner.

Power grid
----------

The static IR limit of 3% per rail is shared between the two levels, because
their drops add. The top grid may drop 2.6% and a tile 0.4%. The first split
gave the top 2.0% and a tile 1.0%. The routed tile dropped 0.24% (VSS) at its
sign-off, so its share was cut to 0.4% and the rest given to the top, whose
long thin die is fed only from its M9 straps. Sign-off holds each level to its
own share, and a script of the project holds each level's worst drop to its
share and the sum of the two to 3%.

The tile's grid has M1 rails along the rows and straps up to M5, and the M5
straps are the tile's power pins. The top's grid is an M8/M9 mesh. Via stacks
through M7 and M6 join it to the tiles' M5 straps and to the top's own rows in
the central region, the channels and the west strip. The top is fed at the
points where the NPU grid lands on its M9 straps. Those points are set with the
top's power grid and listed there.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation or source
   * - period, `func`
     - 937.5 ps
     - one eighth of the 8,533 MT/s LPDDR5X rate that paces the scratchpad
       (1.0667 GHz)
   * - period, `shift`
     - 10 ns
     - 100 MHz scan shift
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - target
   * - OCV
     - 5% early and late, on cells and nets
     - target
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C)
     - requirement
   * - flop overhead at SS
     - about 100 ps clock to output, about 40 ps setup
     - ASAP7 scan flop SDFHx1 at a 40 ps clock slew and a few fF of load
   * - logic per stage at SS
     - about 730 ps
     - (937.5 - 30 - 100 - 40) / 1.05
   * - logic per stage at synthesis
     - about 650 ps
     - 730 ps less room for placed wires and clock skew

Cells and outline
~~~~~~~~~~~~~~~~~

The register counts above are estimates. The first synthesis of each level, at
SS with all three threshold voltages and every register kept, gave the counts
below (tile 3,830 um2 of cells), and set `TILES` to 16. The tile's outline
follows from it and is frozen with the RTL.

`TILES` is the value in {12, 14, 16} for which `TILES` times the tile's cells
plus the top's cells comes nearest to 430,000. It must be set before the tile's
outline is frozen, because the tile's width and height are chosen for the die's
aspect at that tile count.

.. list-table:: Cell counts
   :header-rows: 1

   * - figure
     - estimate
     - first synthesis
     - synthesis with the committed script
   * - tile flops
     - 7,300
     - 7,934
     - 7,934
   * - tile cells
     - 26,000
     - 26,044
     - 23,974 (25,666 placed, with taps and repair buffers)
   * - top flops
     - 7,500
     - 7,000 (before repeaters)
     - 7,000 (before repeaters)
   * - top cells, with repeaters
     - 16,000
     - 14,393 before layout repeaters
     - 14,406 before layout repeaters
   * - cells at `TILES` = 12, 14, 16
     - 328,000, 380,000, 432,000
     - 327,000, 379,000, 431,097
     - 302,094, 350,042, 397,990
   * - `TILES`
     - 16
     - 16
     - 16

The committed synthesis script bars the kit's fractional drive strengths, so
the tile maps to fewer and larger cells (4,023.8 um2 against 3,830 um2) than
at the first synthesis. With the placed tile's 25,666 cells, 16 tiles and the
top come to about 425,000. `TILES` = 16 stays nearest 430,000 by either count,
and the planned tile size of about 26,000 cells stands.

The top's estimate counts about 4,000 repeaters on the buses and 2,000 OR gates
of the unload merge.

The routed design is larger than planned, and the planned size is corrected to
the measured one, 484,376 cells at `TILES` = 16 (run records cells-account and
spare-cells, working build of commit 4d7c947), of which 7,600 are spare cells
for metal-only fixes (Floorplan chapter, section Spare cells). Each routed
tile holds 28,416 cells: 23,974 from synthesis, 380 spares, the repair
buffers added at placement, the clock tree and 1,430 hold cells, most of them from the repairs aimed at the router's estimate of
crosstalk (Floorplan chapter, section Crosstalk). The routed top holds 29,720
cells: 14,390 from synthesis, the 6,409 repeaters of the floorplan's plan
(Floorplan chapter, section Repeaters), 1,520 spares, 2,579 hold cells, the
clock tree, and the rest from repair on other nets, ports, ties and lockup
latches. The top's estimate above counted about 4,000 repeaters, at a reach
of two channels, where the plan needs one. The tile is 9% over its planned
size, and the top is about twice its estimate. Release 1.3, without spares,
held 485,372 cells (16 tiles of 28,620 and a top of 27,452).

.. list-table:: Routed cells at `TILES` = 16, layout of commit 4d7c947
   :header-rows: 1

   * - part
     - cells
     - of them spares
   * - 16 tiles of 28,416
     - 454,656
     - 6,080
   * - top
     - 29,720
     - 1,520
   * - all
     - 484,376
     - 7,600

Scan flops take most of the tile's area, so its area is
estimated from its flops and cells as follows.

.. list-table:: Outline at `TILES` = 16 (estimate)
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - tile cell area
     - 4,370 um2
     - 7,300 scan flops of 0.365 um2 (SDFHx1) and about 19,000 other cells of
       about 0.09 um2
   * - tile core area
     - 7,280 um2
     - at 60% utilization
   * - central region area
     - 4,520 um2
     - about 6,700 flops and 3,000 other cells at 60%
   * - west strip
     - about 5 um wide
     - about 60 flops and the west-end pins
   * - die height H
     - 104.5 um (387 rows)
     - solving 13 H = 5 + 16 x 12 + (4,520 + 16 x 7,280) / H
   * - tile
     - 69.7 um by 104.5 um
     - 7,280 um2 / H
   * - central region width
     - 43 um
     - 4,520 um2 / H
   * - die
     - about 1,356 um by 104.5 um, aspect 13.0
     - 5 + 43 + 16 x (69.7 + 12)

At 14 tiles the same arithmetic gives a tile of about 75 um by 97 um, and at 12
tiles about 81 um by 90 um.

Broadcast wire
~~~~~~~~~~~~~~

A side is 8 tiles and 8 channels long, about 654 um, and the pin edge of the
farthest tile lies about 584 um from the central region. The stage in the
channel halfway along the side splits that run. The longest wire between two
registers is then the one from the source register to the halfway stage, about
330 um. On M6 (about 11.9 ohm and 0.18 fF a micron) it has about 3.9 kOhm and
58 fF, so it is repeated about every 110 um. With three repeated segments the
stage is expected near 200 ps at SS, against the 730 ps of a stage, which
leaves room for the taps to four tiles and for the clock skew between the stage
registers. The tile's own port budgets are derived from this stage in the
Constraints chapter.

M6 tracks
~~~~~~~~~

A die 104.5 um high has about 1,630 horizontal M6 tracks at the 64 nm pitch.
Each side carries 249 shared broadcast bits, two select bits for each of its 8
tiles, 128 unload return bits, the reset and `scan_en`, that is 395 wires, and
the west side about 25 more for the sequencer and scan. This is about a quarter
of the tracks. If the via stacks of the power grid took a third of the tracks,
about 1,090 would remain, enough for every bus at a double pitch.

Unload and throughput
~~~~~~~~~~~~~~~~~~~~~

The results of a pass are 17 beats a tile, so 272 beats at 16 tiles, read at
one beat a cycle while the sink is ready. A 4,096-token pass lasts 16,449
cycles, so its unload takes 1.7% of the next pass and never holds back the
stream. The first result beat of a pass leaves 31 cycles after the beat that
captures its banks is accepted, and its last result beat 17 x `TILES` + 30
cycles after it (302 at 16 tiles). The stall before the next last value block
(Interface chapter, section Stalls) puts the 64 beats of that block after the
unload of the pass before. It never fires for passes of 5 blocks (80 tokens)
or more with a ready sink. Shorter passes are paced by the unload, and with
the source always valid and the sink always ready one-block passes follow
each other every 17 x `TILES` + 92 cycles (364 at 16 tiles, 296 at 12) from
the fourth pass of a series on; the first three start 129 beats apart, one
beat a cycle.

The unload timing bench (tests/unload_tb.sv) checks these figures at 16
tiles and, in ``make unload-tiles``, at 12 and 14. In each of its runs, every
pass's first and last result beats are transferred no earlier than 31 and
17 x `TILES` + 30 cycles after the beat that captures its banks is accepted,
and exactly then when `res_ready` has been high from 64 cycles before that
beat; the first beat is not offered earlier either. Its run with no gap and
no stall also checks the intervals between the CONFIG beats of six one-block
passes and of four passes of 5 and 6 blocks (65 + 64 x blocks, no stall). It
checks no result values, which the engine bench compares with the reference
model. The engine bench checks `pass_cycles` below.

`pass_cycles` is the number of cycles between the accepted CONFIG beats of the
second and third pass of a series of 4,096-token passes, with the source always
valid and the sink always ready. With one beat a cycle and no stall it equals
the pass length.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - beats of a 4,096-token pass
     - 16,449
     - 1 CONFIG + 64 QLOAD + 256 blocks x 64
   * - `pass_cycles`
     - 16,449
     - one beat a cycle, no stall
   * - goal
     - at most 16,500
     - about 16,400 in the statement of work, with the query load counted
   * - margin
     - 51 cycles (0.3%)
     - 
