Spare cells in both levels
==========================

The spare cells of the floorplan chapter, section "Spare cells", were put
into the placement stage of both levels (flow/spares.tcl), and the working
build was rebuilt from the tile's placement on: the tile, its views, the
whole top and the hand-off. Each level's flow took under five minutes at
eight threads. Both runs below used THREADS=8 for the layout and the machine's
sign-off command 1.6d on the working build.

First placement, commit fe76d2b
-------------------------------

The spares took the free sites nearest their cluster's centre, clear of
fixed cells alone. The tile's sign-off passed (27 checks) with setup
+17.1 ps at SS and hold +11.0 ps at FF, and the layout's own timing of the
top gave +58.8 ps of setup and +11.0 ps of hold. The spare check (run record
checks-spares) failed both levels:

::

   MISS spare_c1r0_inv_0 (26.136-26.352 um) overlaps lane column 6 (24.624-26.406 um)
   MISS spare_c2r2_inv_0 abuts repeater_far_4505 in its row

17 tile spares stood in the span of lane 5's column, whose flops step 0.432 um
aside where they meet a tap, and 161 top spares touched a planned repeater.
This layout was not kept.

Placement with keep-outs, commit bef132c
----------------------------------------

The spare stage now keeps each lane column's whole span clear over the
core's height, and a site on either side and a row above and below every
planned repeater. Both levels pass the spare check, with the worst reach
20.5 um in the tile and 21.1 um in the top, against 24 um.

.. list-table:: Against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - spares, bef132c
     - spare flops hung, fda0fe6
   * - tile cells (spares)
     - 28,620
     - 28,416 (380)
     - 28,416 (380)
   * - tile hold cells
     - 1,800
     - 1,430
     - 1,430
   * - tile utilization with taps
     - 66.1%
     - 65.9%
     - 65.9%
   * - top cells (spares)
     - 27,452
     - 29,925 (1,520)
     - 29,720 (1,520)
   * - top hold cells
     - 2,416
     - 2,898
     - 2,579
   * - top clock tree cells
     - 378
     - 512
     - 401
   * - macro cells at 16 tiles
     - 485,372
     - 484,581
     - 484,376
   * - tile sign-off, setup at SS
     - +18.2 ps
     - +18.2 ps
     - +18.2 ps
   * - tile sign-off, hold at FF
     - +12.1 ps
     - +11.6 ps
     - +11.6 ps
   * - top sign-off, setup at SS
     - +35.8 ps
     - +74.6 ps
     - +78.9 ps
   * - top sign-off, hold at FF
     - +10.6 ps
     - +10.3 ps
     - +10.3 ps
   * - top drop, VDD and VSS
     - 1.747% and 1.593%
     - 1.721% and 1.569%
     - 1.720% and 1.569%
   * - top clock slew at TT, port skew at SS
     - 53.6 ps, 27.0 ps
     - 44.4 ps, 19.4 ps
     - 51.8 ps, 27.8 ps
   * - tile drop, VDD and VSS
     - 0.246% and 0.204%
     - 0.267% and 0.252%
     - 0.267% and 0.252%
   * - tile clock slew at TT, port skew at SS
     - 42.4 ps, 18.9 ps
     - 46.7 ps, 19.5 ps
     - 46.7 ps, 19.5 ps
   * - workload power, macro
     - 267.051 mW
     - 264.081 mW
     - 263.609 mW

Release 1.3's figures are those of its rebuild at commit bb6cc83 under
sign-off 1.6d (run record release-1.3). Both levels' whole sign-off passed
on this build with ``--record`` (tile 27 checks in 13 minutes, top 29 in 37
minutes, both on a loaded machine), and runs/signoff.csv holds their
figures. The drop sums of both levels are 1.99% on VDD and 1.82% on VSS,
against 3%.

The top's worst hold path at FF, +10.3 ps against +10.6 ps, is the scan hop
from `u_centre.u_stream_input.head_side[9]` to `head_side[10]`, which the
ECO repairs to its hold margin of 10 ps, as it did the worst hop of release
1.3. The top's setup rose from +35.8 to +74.6 ps, on the hop from
`scan_in[4]` to the first flop of its chain in the west strip.

The tile's worst setup path is the hop from `scan_in[0]` to the flop that
opens its chain, through the hold buffers that the port's 0 ps hold
requirement takes, as in release 1.3. Its worst hold path at FF is new, the
scan hop from the spare flop `spare_c2r1_flop_1` to
`u_accumulator.g_lane[9].u_lane.base[13]`:

::

   114.1  114.1   clock network delay (propagated)
    28.7  142.8 v spare_c2r1_flop_1/QN (SDFHx1_ASAP7_75t_L)
   130.4  130.4   clock network delay (propagated)
   -15.6  122.8   clock reconvergence pessimism
     8.5  131.3   library hold time
          11.5    slack (MET)

The spare flops hang on the tree's own leaves near their cluster, and this
one is clocked 16.3 ps before the lane flop that follows it on the chain.
The hop has no buffer, since the repair's margin of 8 ps is met, and it
keeps 11.6 ps in sign-off against release 1.3's least hold of 12.1 ps. The
loss of 0.5 ps is that of this hop.

The top grew by 2,473 cells: 1,520 spares, 482 hold cells and 134 clock
tree cells more, most of them serving the 160 spare flops, which stand in
clusters across every channel. The tile needed 370 fewer hold cells, since
its placement moved with the spares.

Spare flops hung on the top's tree, commit fda0fe6
--------------------------------------------------

The own checks on the layout of bef132c found the top's share of the tile
unload group over its budget in the top's own timing at SS, on both sides:

::

   MISS ul_*   output   550.0   0.0   584.2   -9.4   g_tile[4].u_tile/ul_data[122] (128 ports)

The late side passed two hold buffers that the clock tree stage put behind
the OR4 merging `ul_data[122]` of four tiles in front of
`u_west_near.return_data[122]` (120 ps at SS on tile 4's path, which keeps
269 ps of hold at FF). The early side, -9.4 ps against 0, is the hold of
tile 7's `ul_data[64]` at the same stage. Tile 7's clock pin was reached
333.6 ps after the root at SS, against 371.5 ps in release 1.3, while the
stage's register stayed at 650.3 ps (645.7 ps), so the hop lost 38 ps
between the tile's registers and the top's. The tile's view gives an
insertion 4 ps shorter than before, which does not explain it. The 160 spare
flops, as sinks of their own in clusters across every channel, had moved the
tree: it grew from 378 to 512 cells, and the tiles' clock pins came early
against the near stages.

The top's spare flops now join the clock once the tree is built for the
other sinks: the placement leaves their clock pins open, and the clock tree
stage hangs each on the nearest leaf that reaches `clk` through buffers
alone. The first try took the nearest leaf of any kind, and the spare check
failed it:

::

   MISS spare_c11r1_flop_0/CLK comes from u_centre.u_result_fifo.g_entry\[13\].u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL) through 0 inverters, not port clk through clock buffers or inverter pairs

Four spare flops of the centre had been hung on leaves behind the result
FIFO's clock gates, where a fix would see a gated clock. With the leaves
taken from the ungated tree alone, the spare check passes, and the tile
budgets in the top's own timing at SS pass on both sides:

::

   bc_* rst_n   input    650.0    0.0   422.7   31.2
   ul_*         output   550.0    0.0   508.9   11.3
   scan_in*     input    700.0    0.0   608.7   47.5
   scan_out*    output   600.0  -25.0   585.2   37.7
   tile port budgets against flat timing at ss: pass

The tile is unchanged, since its spare flops hang on its own tree without
such a cost (its port budgets and sign-off passed above).

Router's estimate of crosstalk
------------------------------

``make bus-crosstalk-all THREADS=4`` on the working build of the final
layout (fda0fe6, rebuilt byte for byte by 4d7c947):

.. list-table:: Worst slack with the estimate (ps) and endpoints below 0
   :header-rows: 1

   * - level, mode, check
     - release 1.3
     - release 1.4
   * - top, `func`, setup at SS
     - -24.7, 81 of 18,254
     - -57.7, 38 of 18,414
   * - top, both modes, hold at FF
     - +6.8
     - +3.1
   * - tile, `func`, setup at SS
     - +13.1
     - +7.0
   * - tile, both modes, hold at FF
     - +9.2
     - +11.2
   * - top's share of the tile port groups with it (bc, ul, scan_in, scan_out)
     - 699.1, 712.2, 724.3, 668.1
     - 716.0, 711.3, 692.5, 646.5

The top's worst end is one scan hop, from
`u_centre.u_stream_input.head_key[28]` in the centre to
`u_west_stage.u_stage.return_data[99]` in tile 3's channel, about 400 um
through five slew buffers, which keeps 317.1 ps without the estimate and
loses 374.8 ps with it:

::

    without     stage      with     stage    change  pin
      733.8               774.4                      u_centre.u_stream_input.head_key[28]$_DFFE_PP_/QN
      786.2      52.4     893.5     119.1     +66.8  load_slew5586/Y
      875.3      89.1    1062.9     169.5     +80.4  load_slew5587/Y
      953.4      78.2    1198.7     135.8     +57.6  load_slew5588/Y
     1059.1     105.6    1383.1     184.4     +78.8  load_slew5589/Y
     1136.7      77.7    1475.1      92.0     +14.3  load_slew5590/Y
     1145.4       8.7    1520.2      45.1     +36.4  u_west_stage.u_stage.return_data[99]$_DFF_P_/SI

The spare flops joined the chains as units of their own, and the place
order of the units now puts one block end in the centre and the next in the
west stage, so one hop crosses the west half of the die. The other classes
sit between -17.7 ps (return) and +126.6 ps (far), and the count of ends
below 0 fell from 81 to 38. Hold at FF with the estimate is +3.1 ps, on a
scan hop from the spare flop `spare_c19r3_flop_0` in the centre, against
+6.8 ps. The estimate is no sign-off figure, and the pending item crosstalk
gives these figures. The stitch order was not changed for it.

Not run on the first placement: the top's sign-off, flat timing, and the
router's estimate of crosstalk.
