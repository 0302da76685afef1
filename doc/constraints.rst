Constraints
===========

Each level has one SDC file for each mode, in ps and fF as the ASAP7 libraries
are. The same files serve synthesis, the layout flow and sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - `func`
     - `shift`
   * - `attn_tile`
     - constraints/attn_tile.func.sdc
     - constraints/attn_tile.shift.sdc
   * - `sanderling_attn`
     - constraints/sanderling_attn.func.sdc
     - constraints/sanderling_attn.shift.sdc

Every file defines the clock `clk` on its port, then the uncertainty (30 ps for
setup, 8 ps for hold) and derates of 5% early and late on cell and net delays.
`scan_en` is then held by case analysis, low in `func` and high in `shift`.
Every input is driven by a BUFx4_ASAP7_75t_R, every output carries 4 fF, and
the `seq_` outputs of the top carry 10 fF. The port delays follow, one group of
ports at a time, and count from the mean clock arrival at the registers (the
`at_mean_arrival` procedure of the sign-off command). No file holds a false
path, multicycle path or disabled arc.

Synthesis raises the late cell derate to 10% after reading the `func` file,
which leaves room for the clock tree and for wires that its estimate does not
see. The layout flow lifts the case analysis on `scan_en` after reading the
`func` file, so that placement and repair see the scan paths as well. Sign-off
reads the files as written.

Top port budgets
----------------

These are the specification's budgets, locked in the top's limits.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - `func` delay
   * - `kv_valid`, `kv_key`, `kv_value`, `kv_side`, `kv_ready`
     - scratchpad, north
     - 375 ps
   * - `res_valid`, `res_data`, `res_last`, `res_ready`
     - vector unit, south
     - 420 ps
   * - `seq_enable`, `seq_busy`, `seq_done`, `seq_error`, `rst_n`
     - NPU sequencer, west
     - 500 ps
   * - `scan_en`, `scan_in`, `scan_out`
     - test
     - 500 ps

In `shift` every port has 2.5 ns. The least delay is 0 on every port.

Tile port budgets
-----------------

A tile talks only to the top's channel registers. A `bc_` input and `rst_n`
come from a register of the top one channel stage away, and `ul_data` goes
through the OR merge of the tile's side to a register one channel stage away.
A channel stage spans at most about 330 um, whose repeated wire takes about
200 ps. The top's tree clocks these registers with the tile's registers, so the
skew between them is held within the 47 ps that every port register must keep
from the mean arrival.

A path across the tile's edge has 907.5 ps from the launching clock edge to
the capture, the period less the setup uncertainty. The first budgets split it
by an estimate of each side at SS (about 362 ps for the top's side of an input
and 339 ps of an output). Flat timing of the routed top with every tile (run
record release-1.0) showed the top taking more than that estimate, for three
reasons.

* The top's tree clocks the channel registers after the tiles' registers, so
  that paths into the tiles hold at FF. The broadcast register of the west
  stage launches about 45 ps after the mean arrival in the tiles it serves.
* The channel's wire is driven by the buffers that timing repair placed, up to
  six in a row on a broadcast bit, which take about 310 ps where a planned
  repeated wire would take 200.
* A chain's `scan_in` comes from the top's `scan_in` port, whose own budget is
  500 ps, or from the last tile's `scan_out` through a lockup latch.

The tile's side of an input is most of all the hold delay at the register:
the tile must hold against an input that changes at its mean clock arrival, at
FF, and the same delay cells take about three times as long at SS. The budgets
are therefore set from what the routed top takes, with about 40 ps to spare,
rounded to 25 ps. What the top took at SS in release 1.0 and what each tile
needs (worst port over the group, run record tile-budgets) are these.

.. list-table::
   :header-rows: 1

   * - ports
     - top, release 1.0
     - budget
     - tile needs
     - tile's limit
   * - all `bc_` inputs, `rst_n`
     - 610.4 ps
     - 650 ps
     - 227.1 ps
     - 257.5 ps
   * - `scan_in`
     - 650.3 ps
     - 700 ps
     - 164.4 ps
     - 207.5 ps
   * - `scan_out`
     - 562.8 ps
     - 600 ps
     - 241.8 ps
     - 307.5 ps
   * - `ul_data`
     - 475.8 ps
     - 550 ps
     - 294.0 ps
     - 357.5 ps

The tile's limit is 907.5 ps less the budget. `scan_en` keeps 500 ps, since
it reaches every scan flop and clock gate of the tile and is constant in
`func`.

.. list-table::
   :header-rows: 1

   * - ports
     - `func` delay
     - `shift` delay
   * - all `bc_` inputs, `rst_n`
     - 650 ps
     - 2.5 ns
   * - `ul_data`
     - 550 ps
     - 2.5 ns
   * - `scan_in`
     - 700 ps
     - 2.5 ns
   * - `scan_out`
     - 600 ps
     - 2.5 ns
   * - `scan_en`
     - 500 ps
     - 2.5 ns

The least delay is 0 on every port but `scan_out`, whose least delay is
-25 ps. The tile must then meet hold against an input that changes at the mean
clock arrival, which is the safe side. The top's lockup latches and the next
tiles of a chain need `scan_out` held a few ps past the mean arrival (3.5 ps
in the layout of run record tile-budgets), so the tile holds it 25 ps longer.
The top's own hold across the edge is checked in flat timing. The budgets stand in
signoff/attn_tile.toml as the tile's port limits, since no locked file holds
them.
