Top timing model and tile budgets against flat timing
=====================================================

Target ``make check-views-timing`` (reports in build/checks/routed/views_timing).
It holds two hand-off figures to flat timing of the routed top with every
tile as its own netlist and with both levels' SPEF joined at the tile pins,
as in ``flat-timing-routed``. Sign-off judges neither: the top is timed by
the tile's Liberty view, and a block's Liberty is never held to its layout.

.. list-table::
   :header-rows: 1

   * - report
     - scripts
     - holds
   * - ports_ss.rpt, ports_ff.rpt
     - checks/port_timing.tcl, checks/port_compare.tcl
     - the setup and hold slack of every port of the top's Liberty model at SS
       and FF, placed alone in a wrapper, to the same slack in flat timing,
       within 10 ps
   * - tile_budgets_ss.rpt
     - checks/tile_budgets.tcl, checks/tile_budget_compare.tcl
     - the arrival and required times that the top gives each tile pin at SS
       to the tile's port delays in constraints/attn_tile.func.sdc

Both sides of the model check get the same constraints: the clock on ``clk``
at 937.5 ps, 30 ps and 8 ps of uncertainty, derates of 5%, a
BUFx4_ASAP7_75t_R on every input and the loads of the top's SDC, and every
port delay 0 from the clock at its pin. A port's slack is then the period
less the model's arc at that port, and a difference between the two is an
error of the model. ``scan_en`` is left free, as it was when the views were
written, so the model holds the paths of both modes. The tolerance of 10 ps is
about 1% of the period and a third of the setup uncertainty. The 16 upper
bits of ``kv_side`` are unconnected and untimed on both sides.

The budget check measures every port of every tile from that tile's mean
clock arrival at its registers, midway between early and late, which is
where the tile's own constraints count their port delays from. For an input
it takes the latest and earliest arrival at the port buffer inside the tile,
and for an output the time that the top needs after the output buffer for
setup and for hold. The worst over the 16 tiles must lie within the -max
delay of the tile's SDC, and no earlier than the -min delay (0 on every port).
The port buffer's own short wire counts against the top, which errs on the
safe side by a few ps.

Runs
----

The runs are on the routed top of the cell-growth run (run record
top-cells), copied to build/flatsta/snapshot with views written there by the
flow's views step, and on the signed-off tile. Each flat session took 5 to 7 minutes in sta at 4
threads, and each model session a few seconds.

.. list-table:: Worst slack of each port group, model against flat (ps)
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - largest gap
   * - ``kv_`` inputs
     - 1,027.4 / 1,028.2
     - -396.0 / -396.1
     - 1,039.8 / 1,040.0
     - -275.8 / -275.8
     - -15.9 (hold SS, ``kv_value[108]``)
   * - ``kv_ready``
     - 147.4 / 148.3
     - 657.6 / 657.9
     - 464.3 / 464.8
     - 382.7 / 382.8
     - -0.9
   * - ``res_ready``
     - 1,032.0 / 1,032.8
     - -429.6 / -430.2
     - 1,003.0 / 1,003.5
     - -279.1 / -279.7
     - -0.7
   * - ``res_`` outputs
     - 91.2 / 91.7
     - 607.1 / 607.4
     - 436.6 / 437.1
     - 359.3 / 359.5
     - -0.9
   * - ``seq_enable``, ``rst_n``
     - 1,094.3 / 1,094.7
     - -395.8 / -396.2
     - 1,066.5 / 1,066.8
     - -265.3 / -265.5
     - -0.4
   * - ``seq_`` outputs
     - 188.7 / 189.5
     - 616.2 / 616.5
     - 488.9 / 489.3
     - 360.0 / 360.1
     - -0.8
   * - ``scan_en``, ``scan_in``
     - -2,687.6 / -2,684.5
     - -420.1 / -420.2
     - -891.1 / -886.6
     - -264.0 / -264.0
     - -4.5 (setup FF, ``scan_en``)
   * - ``scan_out``
     - 121.5 / 121.9
     - 600.5 / 600.7
     - 450.3 / 450.7
     - 353.6 / 353.9
     - -0.6

The negative hold slack of the inputs and the negative setup slack of
``scan_en`` belong to the probe, whose port delays count from the clock pin
and not from the mean register arrival, and are no misses: an input must be
held about 400 ps past the clock edge at the pin at SS because the top's
registers are clocked that much later. ``scan_en`` fans out to every scan
flop and clock gate, which matters in `shift` alone.

The model agrees with flat timing to within 1 ps on every output and on the
setup of every input. FF passes. SS misses once:

::

   MISS kv_ in     hold     -396.0    -396.1     -15.9  kv_value[108] (16 untimed in both)
   model against flat timing at ss, within 10 ps: 1 misses

At 9 of the 241 connected ``kv_`` inputs (``kv_value[108]``, ``[124]``,
``[36]``, ``[14]``, ``[114]`` and four more) the model asks for 10.1 to
15.9 ps more hold than the layout needs. The top timed alone with the tile's Liberty view
gives the flat figure to 0.1 ps (hold slack -328.49 ps at ``kv_value[108]``,
from the port through two hold buffers and two AO32 cells into
``u_centre.u_stream_input.head_value[108]``), so the gap lies in the model as
written, not in the tiles. The error is on the safe side, since an
integrator who times with the model adds hold where none is needed, but it
stands as a miss against the 10 ps. Its cause in the model writer was not
found.

Tile budgets
------------

The tiles' mean clock arrival lies between 571.0 and 603.2 ps at SS. Of the
389 signal ports of each tile, 387 were measured. ``scan_en`` and
``bc_kind[0]`` sit on constant nets at every tile and carry no timing. Every
group misses its setup budget, and every group keeps its hold floor:

::

   ports             side       max     min     late    early  latest pin
   MISS bc_* rst_n        input    575.0     0.0    590.5     19.2  g_tile[0].u_tile/bc_value[29] (251 ports)
   MISS ul_*              output   550.0     0.0    578.4     35.2  g_tile[11].u_tile/ul_data[30] (128 ports)
   MISS scan_en scan_in*  input    500.0     0.0    635.4     38.5  g_tile[2].u_tile/scan_in[0] (4 ports)
   MISS scan_out*         output   500.0     0.0    591.4     39.1  g_tile[11].u_tile/scan_out[3] (4 ports)
   tile port budgets against flat timing at ss: 4 misses

The top takes 15.5 ps more than the tile's input budget of 575 ps on the
broadcast into tile 0, the far west tile, and 28.4 ps more than the output
budget of 550 ps on the unload from tile 11. The Tile port budgets section of
the Constraints chapter planned 362 ps for the top's side of an input and
339 ps for an output. The measured top side is far longer than that plan,
while the sum across the edge still closes, since flat timing gives the
broadcast +149.1 ps and the unload +117.7 ps of setup slack at SS (run record
checks-flat-timing). The tile's own sign-off timed its side against budgets
that the top does not keep, so its slack at those ports is not the slack of
the hierarchy. The scan hops overrun their 500 ps in `func`, where
``scan_en`` is low and they carry no data. Which stages of the top's paths
(hold buffers, the channel repeaters, the clock arrival of the channel
registers) take the time was not traced.

Bad inputs
----------

The model check was run on the SS flat table against the FF model, a model
of the wrong corner. Every group then misses, by up to 1,793.3 ps on
``scan_en`` (build/flatsta/bad/ports_ff_model_ss_flat.rpt):

::

   MISS scan_ out  setup     450.3     121.9    +335.7  scan_out[1]
   model against flat timing at ss, within 10 ps: 16 misses

The budget check fails on the real layout, as above. On a copy of the tile's
constraints with every -max delay raised to 700 ps it passes, and with the
broadcast's -min delay raised to 30 ps it misses on the 19.2 ps hold side
of ``bc_*``. A delay on a variable that holds no ports stops it with an
error, as does a line of the port table or a leaf pin that it cannot place.

Not run: the model at TT, which the check does not compare, and the tile
budgets at FF, where the tile's constraints set no budget of their own.

Rerun on the rebuilt layouts
----------------------------

Both misses were then worked on. The model's hold gap came from the timer
settings of the session that writes the views (run record model-hold), and
the tile's budgets were set again from the top's release figures (run record
tile-budgets). The tile was rebuilt on its new constraints, the top on the
new tile's views with its new ECO stage (run record top-eco), and the check
ran on them at commit 6a0c25a, in 18 minutes.

The model agrees with flat timing within 1 ps on every group but the scan
inputs, where ``scan_en`` differs by 2.6 to 3.9 ps. That gap was there before
and its cause was not traced.

::

   kv_ in     hold     -425.3    -425.6      +0.3  kv_valid (16 untimed in both)
   scan_ in   setup   -2336.7   -2334.1      -2.6  scan_en
   model against flat timing at ss, within 10 ps: pass
   scan_ in   setup    -721.3    -717.4      -3.9  scan_en
   model against flat timing at ff, within 10 ps: pass

The tiles' mean clock arrival lies between 567.4 and 604.5 ps at SS. Every
group now keeps its budget:

::

   ports             side       max     min     late    early  latest pin
   bc_* rst_n        input    650.0     0.0    600.1     10.8  g_tile[4].u_tile/bc_value[15] (251 ports)
   ul_*              output   550.0     0.0    476.4     26.6  g_tile[4].u_tile/ul_data[16] (128 ports)
   scan_en           input    500.0     0.0  on a constant net at every tile, not timed (1 ports)
   scan_in*          input    700.0     0.0    650.7     31.8  g_tile[2].u_tile/scan_in[0] (4 ports)
   scan_out*         output   600.0   -25.0    563.1     -3.5  g_tile[7].u_tile/scan_out[3] (4 ports)
   tile port budgets against flat timing at ss: pass

Two changes to the budget check came with it. `scan_en` has a delay line of
its own now, and it sits on a constant net at every tile, so its group has
no timed port. A group whose every port is on a constant net at every tile
is listed as untimed, while a group with no port at all still misses. The
least output delay was compared with the wrong sign: the top's need after an
output (the early column, in the sense of an output's -min delay) must lie
at or above the budget's -min. Both read 0 before, so no earlier verdict
changes. In the first run on the new layouts `scan_out` missed at its then
-min of 0 (-3.5 ps), and its -min is now -25 ps.

Bad inputs, on the new port table: with the unload's -min raised to 30 ps
the check misses on its 26.6 ps, with the old constraints it misses on
`scan_out`, with the `scan_en` line removed from the port table it misses
with "no port timed", and a line with one figure and one "constant" stops it
with an error.
