Crosstalk on the top's buses
============================

The top's long buses run side by side on M6, with their drops on M7: the
broadcast from the centre's source registers to the halfway stages in the
channels of tiles 3 and 12 and on from the stages to the far tiles, the near
stages' broadcast into tiles 4 to 7 and 8 to 11, the unload merge from the
tiles' `ul_data` pins and the returns into the centre. Each is a chain of
repair buffers. Sign-off's timing counts no crosstalk, and the top turns off
the router's cure of nets that neighbours could slow at global route,
because it added 10,593 buffers there (run record cells-account). The
placement keeps the cure, whose buffers stand in for repeaters, but from
global route on nothing in the flow or in sign-off looks at coupling on
these buses. This record measures it on the release 1.1 layout
in two ways, by geometry and by the router's own timing estimate.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``make bus-coupling``
     - checks/bus_coupling.py
     - from the routed DEF, for each bus net the longest run of one of its
       wires beside a wire of another signal net on the same layer, at most
       one track pitch away, and for each bus bit the length of its wire
       that has such a neighbour
   * - ``make bus-crosstalk``
     - checks/bus_crosstalk.tcl
     - the router's timer on the extracted routed top, worst slack and
       endpoints below 0 at SS (setup) and at FF and SS (hold), on paths
       through the bus nets and on all paths, without and with the tools'
       crosstalk hook (``XTALK_HOOK``)

Both find the bus nets alike. A bus bit is a signal net together with the
nets behind the buffers and inverters that repair put on it, and it is a bus
when it reaches a tile pin or its pins span more than ``BUS_LENGTH`` (100 um)
in x, which is how the placement chose the nets that keep to M4 to M7. Taken
net by net, as the placement saw them before repair, the routed top would
give only 6,231 such nets and would miss most of the buffered segments over
the tiles. A high-fanout tree such as `scan_en` counts as one bit. Clock
nets count as neighbours but not as buses. Both found 3,958 bits and 23,677
nets. Either check stops with an error when its input is missing, is not
routed or cannot be read, and does not pass on a layout that it could not
measure.

The router's timer counts switching neighbours only in an estimate of its
own, which tools/README.rst describes with the settings that the hook makes.
By the router's help, the estimate delays late edges by each net's share of
wire and by the nets around it whose timing windows meet them, and speeds
early edges by that share, the input's slew and the gate alone, and it
leaves slews as they are. The nets that it counts are not those one track
away (run record top-crosstalk). It does not read the extracted coupling capacitance. Its
figures were the same with the coupling capacitors extracted and with none.
With the hook's other terms alone and no coupling, the timer gave exactly
the figures of the flow's own timing, so the change in the tables below is
the coupling term alone. The router has no glitch analysis of timing, and
the extractor's pairs of nets can be listed but are timed as grounded
capacitance. The estimate is the router's and not a sign-off figure.

Release 1.1 layout
------------------

The routed top is that of build/sanderling_attn, built by make at commit
1901d33, whose RTL, constraints, flow and tools are those of release 1.1
(commit a94a38a). Its ECO summary is the release's (setup +36.8 ps at SS,
hold +7.2 ps at FF, one cell changed). The database, its DEF and the tile's
views were copied out of the build folder, and both targets were run on the
copies with ``THREADS=4``, writing beside them::

   make bus-crosstalk bus-coupling CROSSTALK_DATABASE=COPY/route.odb COUPLING_DEF=COPY/route.def \
       CROSSTALK_DIR=COPY/release-1.1 TILE_VIEWS=COPY/tile_views

Coupled runs
~~~~~~~~~~~~

::

   longest coupled run: 88.4 um on M6, net net3898 (bit of _07488_, tile pins ul_*) beside net net3894,
       y = 18.960 um, from 1169.0 to 1257.4 um
   bus wire beside another net: 639923 um of 1081010 um of straight wire (59.2%)

.. list-table:: Bus nets by their longest run, bus bits by their wire beside another net
   :header-rows: 1

   * - um
     - bus nets, longest run
     - bus bits, wire beside another net
   * - under 10
     - 15,286
     - 232
   * - 10 to 25
     - 4,405
     - 323
   * - 25 to 50
     - 2,341
     - 148
   * - 50 to 100
     - 1,645
     - 615
   * - 100 to 200
     - 0
     - 1,381
   * - 200 to 400
     - 0
     - 1,168
   * - 400 and over
     - 0
     - 91

.. list-table:: By class
   :header-rows: 1

   * - class
     - bits
     - nets
     - longest run (um)
     - wire beside another net, a bit (um)
   * - over the tiles, no tile pin (sources to stages, returns)
     - 790
     - 6,792
     - 86.0
     - median 320.1, most 873.8
   * - into the tiles (`bc_` pins)
     - 1,035
     - 9,114
     - 83.9
     - median 164.6, most 585.2
   * - out of the tiles (`ul_` pins)
     - 2,048
     - 6,910
     - 88.4
     - median 100.6, most 293.2
   * - reset and scan into the tiles (5 bits of them also feed `bc_` pins)
     - 85
     - 861
     - 81.2
     - most 1,969.2 (`scan_en`)

No single run is longer than about 90 um, because repair put a buffer at
least that often on every bus. Along a whole bit, though, the wire has a
neighbour one track away for a few hundred um, and 2,640 bits have one for
100 um or more. The longest runs are on M6. The extractor agrees with the
geometry. Of the 18.01 fF of wire on net3898, 9.50 fF couple to net3894, and
over the whole top 123,723 fF of 211,707 fF of wire capacitance is coupling
(58%).

Timing estimate
~~~~~~~~~~~~~~~

.. list-table:: Worst slack (ps) and endpoints below 0, the router's estimate
   :header-rows: 1

   * - check
     - without coupling
     - with coupling
   * - setup at SS, bus paths
     - +75.6, 0
     - -196.3, 541
   * - setup at SS, all paths
     - +36.8, 0
     - -196.3, 570
   * - hold at FF, bus paths
     - +8.5, 0
     - +1.7, 0
   * - hold at FF, all paths
     - +7.2, 0
     - +1.7, 0
   * - hold at SS, bus paths
     - +22.5, 0
     - +1.0, 0
   * - hold at SS, all paths
     - +12.0, 0
     - +1.0, 0

The setup ends below 0 with coupling lie on the buses named above:

::

     237  worst  -166.7 ps  u_west_near to tiles
     125  worst   -96.9 ps  u_east_near to tiles
     115  worst  -130.0 ps  u_centre.u_west_source to u_west_stage
      25  worst   -63.1 ps  u_centre.u_east_source to u_east_stage
      14  worst   -77.8 ps  u_west_stage to tiles
       6  worst   -80.6 ps  u_west_stage to u_centre.u_unload
       1  worst  -196.3 ps  u_west_strip to u_centre

and 18 more in groups of one or two. The worst is the reset stage from the
west strip to the centre, about 690 um through an inverter and five repair
cells. The estimate adds 401.6 ps to it, with every stage slower and no slew
changed (cap in fF, then slew, delay and arrival in ps, at SS):

::

   without coupling
     16.6  101.9  118.8  718.1 v u_west_strip.rst_stage1_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      1.3   32.6   27.1  745.1 ^ _23678_/Y (INVx2_ASAP7_75t_SL)
     23.2   98.6   43.9  789.0 v rebuffer32520/Y (INVx2_ASAP7_75t_SL)
     27.0   58.1   68.9  857.9 v rebuffer17890/Y (BUFx5_ASAP7_75t_SL)
     23.9  145.9  100.4  958.3 ^ rebuffer32521/Y (INVx2_ASAP7_75t_SL)
     44.6  109.2   76.0 1034.3 ^ rebuffer17892/Y (BUFx5_ASAP7_75t_SL)
     26.1  145.2  178.6 1212.9 ^ rebuffer17895/Y (BUFx3_ASAP7_75t_R)
           155.6   21.7 1234.6 ^ u_centre.rst_stage2_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        205.3   slack (MET)
   with coupling
     16.6  101.9  181.7  781.0 v u_west_strip.rst_stage1_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      1.3   32.6   27.8  808.7 ^ _23678_/Y (INVx2_ASAP7_75t_SL)
     23.2   98.6  107.0  915.8 v rebuffer32520/Y (INVx2_ASAP7_75t_SL)
     27.0   58.1   99.2 1015.0 v rebuffer17890/Y (BUFx5_ASAP7_75t_SL)
     23.9  145.9  217.1 1232.1 ^ rebuffer32521/Y (INVx2_ASAP7_75t_SL)
     44.6  109.2  128.5 1360.6 ^ rebuffer17892/Y (BUFx5_ASAP7_75t_SL)
     26.1  145.2  219.6 1580.3 ^ rebuffer17895/Y (BUFx3_ASAP7_75t_R)
           155.6   55.9 1636.2 ^ u_centre.rst_stage2_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       -196.3   slack (VIOLATED)

The near stages and sources of the west half give 352 ends against 150 of
the east half, which was not traced. Hold holds with coupling at both corners, with 1.7 ps left at FF.

Layout with planned repeaters
-----------------------------

The routed top of commit 8f68e55, with a repeater in every channel that a
bus passes (run record top-repeaters), was measured with the same two
checks at 2 threads on copies of its route.def and route.odb, checked by
md5 against the working build.

::

   longest coupled run: 94.1 um on M6, net _12431_ (bit of _03887_, over tiles, no tile pin) beside net _06954_,
       y = 84.240 um, from 735.4 to 829.5 um
   bus wire beside another net: 523675 um of 1003884 um of straight wire (52.2%)

.. list-table:: Worst slack (ps) and endpoints below 0, the router's estimate, layout of 8f68e55
   :header-rows: 1

   * - check
     - without coupling
     - with coupling
   * - setup at SS, bus paths
     - +31.7, 0
     - -156.6, 86
   * - setup at SS, all paths
     - +31.7, 0
     - -156.6, 127
   * - hold at FF, bus paths
     - +13.5, 0
     - +4.1, 0
   * - hold at FF, all paths
     - +10.1, 0
     - +4.1, 0
   * - hold at SS, bus paths
     - +27.3, 0
     - +17.7, 0
   * - hold at SS, all paths
     - +23.7, 0
     - +12.7, 0

A net's longest run stays near the channel pitch, 85.6 um between
repeaters. The longest, 94.1 um, is the first segment of an east source bus
bit, from its driver just inside the centre to the repeater in tile 9's
channel.
Along a whole bit the wire still has a neighbour one track away for
hundreds of um. The estimate's setup ends below 0 fell from 570 to 127,
most of them on the returns from the halfway stages into the centre (52)
and from the tiles' `ul_data` into the near stages (16). Its worst path is
the scan input's first hop.

Release 1.2 layout, both modes and the tile
-------------------------------------------

The check now reads one level in one mode a session. ``LEVEL=top`` times the
routed top with the tile's timing views, ``LEVEL=tile`` the routed tile alone
on all its paths, and ``MODE=shift`` takes the shift constraints and lifts the
case analysis on `scan_en` as flat timing does. ``make bus-crosstalk`` keeps
its old reading (top, func) by default, and ``make bus-crosstalk-all`` makes
all four readings, each in a folder of its own under ``CROSSTALK_DIR``. An
endpoint counts as timed when the timer returns a path end for it with no
bound on slack (one path an endpoint). A reading stops with an error when
nothing is timed.

The layout is that of release 1.2 (commit a06bf77), from the build of the
release run: the top's route.odb and repeaters.tsv, the tile's
final/attn_tile.odb and the tile's timing views of the hand-off, copied out
and read at 4 threads, two readings at a time::

   make -j2 bus-crosstalk-all CROSSTALK_DATABASE=COPY/top/route.odb \
       CROSSTALK_TILE_DATABASE=COPY/tile/attn_tile.odb TILE_VIEWS=COPY/views \
       CROSSTALK_DIR=COPY/release-1.2 THREADS=4

The four readings took 17 s together.

.. list-table:: Worst slack (ps), endpoints below 0 and endpoints timed, layout of release 1.2
   :header-rows: 1

   * - reading
     - check
     - without coupling
     - with coupling
   * - top, func
     - setup at SS
     - +31.7, 0 of 18,254
     - -156.6, 127 of 18,254
   * - top, func
     - hold at FF
     - +10.1, 0 of 18,254
     - +4.1, 0 of 18,254
   * - top, func
     - hold at SS
     - +23.7, 0 of 18,254
     - +12.7, 0 of 18,254
   * - top, shift
     - setup at SS
     - +4,633.9, 0 of 25,286
     - +4,454.3, 0 of 25,286
   * - top, shift
     - hold at FF
     - -0.8, 2 of 25,286
     - -10.6, 8 of 25,286
   * - top, shift
     - hold at SS
     - +11.3, 0 of 25,286
     - -8.6, 8 of 25,286
   * - tile, func
     - setup at SS
     - +35.6, 0 of 16,046
     - -70.4, 335 of 16,046
   * - tile, func
     - hold at FF
     - +8.8, 0 of 16,046
     - -13.0, 31 of 16,046
   * - tile, func
     - hold at SS
     - +27.7, 0 of 16,046
     - -18.5, 14 of 16,046
   * - tile, shift
     - setup at SS
     - +7,112.1, 0 of 24,026
     - +7,049.8, 0 of 24,026
   * - tile, shift
     - hold at FF
     - +8.8, 0 of 24,026
     - -13.0, 31 of 24,026
   * - tile, shift
     - hold at SS
     - +27.7, 0 of 24,026
     - -18.5, 14 of 24,026

On the bus paths of the top alone (7,509 ends timed in func, 14,541 in shift)
the func readings are those of the layout of 8f68e55 above. The top's figures
without coupling are those of the release's own timing (setup +31.7 ps, hold
+10.1 ps at FF). The tile's worst setup with coupling is an `ul_data` output
(-70.4 ps), and its hold with coupling goes below 0 from the `bc_` inputs
into the value and key registers. The shift mode keeps thousands of ps of
setup. Its hold at FF is below 0 even without coupling, from the `scan_en`
port into the scan enable of the west strip's reset register, because the
lifted case analysis makes `scan_en` a data input with a minimum delay of 0.
Flat timing of the release gives -10.5 ps for its worst hold path in shift at
FF, which also runs from the `scan_en` port into a scan enable.

Bus classes
~~~~~~~~~~~

A path takes the class of the first planned repeater that it passes, by the
repeater's name in repeaters.tsv, whose class `other` is the reset and
sequencer buses of the west strip. Every repeater of the list is found in the
database, or the check stops. A path without a repeater is classed by its
start and end: scan when it starts at `scan_in` or `scan_en`, ends at
`scan_out` or a tile's scan pin, or ends at a scan input (SI, SE) of a flop,
reset and sequencer when it starts or ends in the west strip, at `rst_n` or
at a sequencer port, merge from a tile's `ul_` pin, far into a tile's `bc_`
pin from a halfway stage and near from anywhere else, return from a halfway
stage into the centre, source from the centre's source registers into a
halfway stage, and other for the rest. Each endpoint counts once, by its
worst path.

.. list-table:: Top, func, by class: worst slack (ps) and endpoints below 0
   :header-rows: 1

   * - class
     - ends timed (setup)
     - setup at SS, without
     - setup at SS, with
     - hold at FF, without
     - hold at FF, with
   * - source
     - 517
     - +308.0, 0
     - +40.0, 0
     - +97.3, 0
     - +47.7, 0
   * - far
     - 2,006
     - +332.4, 0
     - +119.8, 0
     - +64.8, 0
     - +55.8, 0
   * - near
     - 2,006
     - +286.0, 0
     - -2.6, 1
     - +68.1, 0
     - +49.4, 0
   * - merge
     - 512
     - +140.1, 0
     - -109.7, 19
     - +33.8, 0
     - +28.6, 0
   * - return
     - 129
     - +199.9, 0
     - -128.1, 52
     - +115.6, 0
     - +56.1, 0
   * - reset and sequencer
     - 17
     - +72.7, 0
     - +28.0, 0
     - +24.9, 0
     - +22.8, 0
   * - scan
     - 7,088
     - +31.7, 0
     - -156.6, 15
     - +10.1, 0
     - +4.1, 0
   * - other
     - 5,979
     - +34.5, 0
     - -52.9, 40
     - +10.7, 0
     - +5.7, 0

In shift every class keeps at least 4,454 ps of setup, and the only ends
below 0 are the 2 and 8 hold ends of `scan_en` named above, in the class
scan. The report of each reading holds the hold at SS by class as well.

The worst setup path of each class with coupling, at SS in func, is slowed at
every stage. The first row of each path is its launch (clock and clock to
output), and the last row its wire into the endpoint:

.. list-table:: Worst setup path of each class, stage delays in ps without and with coupling
   :header-rows: 1

   * - class
     - path
     - slack without, with
     - stages and their change
   * - source
     - `u_east_source.bc_usel[7]` to `u_east_stage.bc_usel[3]`
     - +361.1, +40.0
     - launch +144.6, repeaters 99.3 to 155.3, 83.6 to 134.8 and 79.5 to
       113.8, last gate +17.5, wire into D +28.4
   * - far
     - `u_west_stage` `bc_usel[0]` to tile 0 `bc_usel`
     - +352.5, +119.8
     - launch +35.2, inverter 69.4 to 164.7, repeaters +52.5 and +19.5, wire
       into the tile +30.1
   * - near
     - `u_west_near.bc_key[48]` to tile 4 `bc_key[48]`
     - +286.0, -2.6
     - launch +88.9, inverter 87.0 to 169.1, repeaters +44.5 and +40.1, wire
       into the tile +32.8
   * - merge
     - tile 9 `ul_data[118]` to `u_east_near.return_data[118]`
     - +195.2, -109.7
     - tile output +141.8, four repair cells +27.8, +63.7, +36.3, +0.7, wire
       into D +34.5
   * - return
     - `u_east_stage.return_data[123]` to `u_unload.merged[123]`
     - +199.9, -128.1
     - launch +83.3, three repeaters +32.7, +46.8, +45.9, five repair cells
       +31.9, +15.1, +27.9, +20.7, -0.4, wire into D +34.5
   * - reset and sequencer
     - `u_west_strip.rst_stage1_n` to `u_centre.rst_stage2_n`
     - +254.0, +28.0
     - launch +31.4, first gates +0.3 and +3.5, seven repeaters +8.8 to
       +40.3 each, wire into D +40.1
   * - scan
     - `scan_in[6]` to `u_value_delay.data_stage[13][3]` SI
     - +31.7, -156.6
     - input buffer +0.5, twelve repair buffers +4.1 to +22.2 each, wire into
       SI +39.5
   * - other
     - `u_stream_input.skid_valid` to `head_key[50]`
     - +99.4 (to that end), -52.9
     - the worst path without coupling comes from `kv_key[50]`, the common
       stages change by -9.2 to +7.5, the wire into D +39.3

The whole tables are in each reading's bus_crosstalk.classes.rpt. Both the
launch of a repeated bus, a register driving a long first segment, and the
last wire into the endpoint take a large share. Only a few stages are faster
with coupling, by at most 9.2 ps (the last gate of the return path and three
stages of the `other` path).

Tile port budgets in the top's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the func reading of the top each tile port is measured as the tile budget
cross-check measures it in flat timing, from the tile's mean clock arrival at
SS, and compared with the tile's own constraints. The top sees the tile by
its view, so the mean clock arrival is taken as the arrival at the tile's
clock pin, midway between early and late, plus the midpoint of the view's
shortest and longest clock tree paths at the pin's slew. That gives 580.5 to
613.3 ps over the 16 tiles, with coupling as without, against 575.6 to
608.4 ps from the tiles' registers in flat timing. An input is read at the
tile pin, where flat timing reads the port buffer inside.

.. list-table:: Top's share of the tile port groups at SS (ps), layout of release 1.2
   :header-rows: 1

   * - group
     - budget
     - flat timing
     - top's own timing, without coupling
     - difference
     - with coupling
   * - `bc_*`, `rst_n`
     - 650
     - 431.6
     - 426.5
     - -5.1
     - 711.7 (tile 4 `bc_key[48]`)
   * - `ul_*`
     - 550
     - 548.1
     - 552.9
     - +4.8
     - 758.5 (tile 10 `ul_data[123]`)
   * - `scan_in*`
     - 700
     - 675.9
     - 679.1
     - +3.2
     - 805.4 (tile 10 `scan_in[0]`)
   * - `scan_out*`
     - 600
     - 550.6
     - 556.0
     - +5.4
     - 601.1 (tile 11 `scan_out[3]`)

Without coupling the figures lie within 5.4 ps of flat timing (report
checks/routed/views_timing/tile_budgets_ss.rpt of the release build), and
the worst pin of each group is the same. Most of the difference is the 4.9 ps
by which the view's midpoint of the clock tree paths lies above the mean of
the registers. It moves an input's share down and an output's up, and it
takes `ul_*` over its budget at 552.9 ps, where flat timing gives 548.1 ps,
so the comparison prints a miss that flat timing does not have. With
coupling every group but `scan_en` (held constant in func) is over its
budget, `bc_` by 61.7 ps, `ul_` by 208.5 ps, `scan_in` by 105.4 ps and
`scan_out` by 1.1 ps. The estimate's share of the top therefore uses up the
margin of every group, and the `ul_` group most. The budgets are not read in
shift, where the tile's constraints give every port 2,500 ps.

Inputs that fail, new readings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - the placed tile database (``LEVEL=tile``)
     - ``26864 signal nets have no wire ... is not a routed layout``, make
       exit status 2
   * - the routed tile with constraints that create no clock
     - ``nothing timed: no max path at ss on the all paths of ... in func``,
       exit status 1 from the router's session

Not run in this part
~~~~~~~~~~~~~~~~~~~~

``make bus-coupling`` was not run again on this layout. The tile's readings
time the tile alone with its own port delays, not the tiles inside the top,
and flat timing with coupling was not tried, since the router's timer finds
no tile instance for the tiles' parasitics (tools/README.rst). The class of
a path is that of its worst path to its endpoint, so an end with both a bus
path and a short path counts once. The tile budgets were compared in func
only, and at SS only. No fix was tried.

Layout of release 1.3
---------------------

The routed levels of commit 4fe47b6, with the crosstalk cures of run record
top-crosstalk, were read the same way (``make bus-crosstalk-all bus-coupling
track-budget`` on the working build at 4 threads):

::

   longest coupled run: 89.1 um on M6, net _12393_ (bit of _12393_, over tiles, no tile pin) beside net _09512_,
       y = 45.776 um, from 737.7 to 826.8 um
   bus wire beside another net: 509754 um of 986015 um of straight wire (51.7%)

.. list-table:: Worst slack (ps), endpoints below 0 and endpoints timed, with the estimate, layout of 4fe47b6
   :header-rows: 1

   * - reading
     - setup at SS
     - hold at FF
     - hold at SS
   * - top, func
     - -24.7, 81 of 18,254
     - +6.8, 0
     - +15.2, 0
   * - top, shift
     - +4,060.1, 0 of 25,286
     - +6.8, 0
     - +15.2, 0
   * - tile, func
     - +13.1, 0 of 16,046
     - +9.2, 0
     - +29.2, 0
   * - tile, shift
     - +7,106.4, 0 of 24,026
     - +9.2, 0
     - +28.4, 0

Without the estimate the same readings give the top +46.0 ps of setup and
+11.1 ps of hold, and the tile +26.9 and +11.8 ps. The longest coupled run
fell from 94.1 to 89.1 um and the coupled share from 52.2% to 51.7%, since
the cures changed no track. Over tile 7, 1,015 bus bits use 1,020 M6 tracks
and 489 are free. The top's share of the tile port groups in its own timing
is 525.8, 529.8, 603.3 and 587.6 ps without the estimate and 699.1, 712.2,
724.3 and 668.1 ps with it, against 650, 550, 700 and 600 ps.

Inputs that fail
----------------

Each check was run once on inputs that it must refuse, and each stopped with
an error and make's exit status 2:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - the placed DEF
     - ``24377 bus nets, such as _00235_ _00243_ _02199_, have no wire``
   * - the routed DEF cut off inside a statement
     - ``the DEF ends inside a statement``
   * - the routed DEF cut off after a net, with its END lines
     - ``declares 38815 NETS and holds 13081``
   * - the placed database (``bus-crosstalk``)
     - ``24377 bus nets have no wire``
   * - a database or DEF that does not exist
     - make finds no rule for it

Not run
-------

Up to release 1.2 no fix was tried (run record top-crosstalk has the cures
since). Planned repeaters, wider spacing or shields on the M6
buses, or the router's cure from global route on, are the usual ones, and
the cure's cost is in run record cells-account. The estimate was not held to
any crosstalk analysis with real aggressor alignment, and its setup figure
should be read as the size of the risk rather than a slack. The `shift` mode
and the tiles' own wires were not looked at. Both checks run on any
routed top. The coupling check counts only
straight wires on the same layer, not vias, patches or the layers above and
below.
