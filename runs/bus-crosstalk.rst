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
The estimate delays late edges and speeds early ones by each net's share of
wire and by the nearby nets whose timing windows overlap, and it leaves
slews as they are. It does not read the extracted coupling capacitance. Its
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

No fix was tried. Planned repeaters, wider spacing or shields on the M6
buses, or the router's cure from global route on, are the usual ones, and
the cure's cost is in run record cells-account. The estimate was not held to
any crosstalk analysis with real aggressor alignment, and its setup figure
should be read as the size of the risk rather than a slack. The `shift` mode
and the tiles' own wires were not looked at. Both checks run on any
routed top. The coupling check counts only
straight wires on the same layer, not vias, patches or the layers above and
below.
