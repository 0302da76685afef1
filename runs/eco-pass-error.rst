Pass error flag by metal-only ECO
=================================

Targets ``make eco-source eco-synth eco-top signoff-eco-top THREADS=4`` on
the working build of commit 891e601, whose base levels are release 1.4's
(routed DEFs byte for byte those of the release 1.4 records). Outputs in
build/eco/source/ (patched sources), build/eco/synth/ (reference netlist),
build/eco/sanderling_attn/ (layout, eco.rpt, layers.rpt, spares_used.tsv) and
build/signoff-eco/sanderling_attn/.

Cause
-----

`seq_error` pulses reach the sequencer with no pass tag, so the driver of
the vector unit could not tell which pass's results came from a stream in
which the decoder rejected or relabelled beats. Bit 61 of result beat 16,
0 in release 1.4, becomes the pass error flag (Interface chapter, section
Pass error flag). The base layers of release 1.4 stay at both levels, the
tile does not change, and the top's change is made with spares and metal.

Fix in the RTL
--------------

eco/pass_error/rtl.patch, applied by ``make eco-source`` to a copy of the
frozen RTL, adds three registers with synchronous reset. In the decoder,
`error_seen` is set by each decode error and cleared at the capture of a
pass's banks (the event that sets `results_pending`), and `closing_error`
takes `error_seen | error` at the capture, beside `closing_head`. The unload
sequencer copies it into `head_error` where it copies the head, and ORs
`tag_summary[4] & head_error` into bit 61 ahead of the merge register, where
the tiles give 0 on beat 16. The bit joins at the register's input, so no
output net of the merge and no FIFO entry is rewired. Synthesis of the
patched copy (build/eco/synth/synth.v) gives 14,484 cells and 7,003
registers against 14,390 and 7,000.

Mapping on spares
-----------------

The synthesized cones were read from the routed top's netlist and mapped by
hand onto nets that already carry each term, so that the patch taps few
nets: `_16351_` (rst and decode error, the sequencer error register's
input), `_15936_`, `_06937_` and `_16263_` (the terms of the capture inside
`results_pending`'s AO332), `_06875_` (reset, high active, the QN of
`rst_copy4_n`), `net3402` (the head copy's load enable), `_00261_`
(QN of `tag_summary[4]`) and `_11418_` (the input of `merged[61]`). A spare
flop gives only QN, so each register's state is read inverted from its
chain net. eco/pass_error/sanderling_attn.tcl holds the patch. The clusters
were chosen by query of the spare table as those nearest the decoder and the
unload sequencer.

.. list-table:: Spares used
   :header-rows: 1

   * - spare
     - function
     - nearest function cell on its nets
   * - `spare_c11r3_flop_0`
     - `error_seen`
     - 2.1 um (its chain load, `hold7967`); 11 um from `u_decode.first_pass`
   * - `spare_c11r3_flop_1`
     - `closing_error`
     - 6.3 um (its chain load, `hold7938`)
   * - `spare_c10r1_flop_0`
     - `head_error`
     - 3.7 um (its chain load); 13 um from `u_unload.head[0]`
   * - `spare_c11r3_aoi21_0`, `inv_0`
     - capture, inverted and true
     - 7.0 um to `_23304_` on `_15936_`
   * - `spare_c11r3_nor2_0`, `nor2_1`, `inv_1`, `spare_c10r3_nor2_0`
     - next state of `error_seen`
     - 8.7 um to `_23717_` on `_16351_`
   * - `spare_c10r3_nor2_1`, `spare_c11r3_nand2_0`, `nand2_1`, `spare_c10r3_nand2_0`
     - next state of `closing_error`
     - 5.8 um to `skid_value[76]` on `_06875_`
   * - `spare_c10r3_buf_0`
     - reset copy for the unload side
     - 6.8 um on `_06875_`
   * - `spare_c10r1_inv_0`, `nand2_0`, `oai21_0`, `nor2_0`
     - next state of `head_error`
     - 12.4 um to `_23372_` on `net3402`
   * - `spare_c10r1_nor2_1`, `spare_c10r0_nor2_0`, `inv_0`
     - bit 61 into `merged[61]`
     - 15.9 um to `_18785_` and `merged[61]`

21 spares of four clusters are used: 3 flops and 18 gates. Each flop keeps its
clock leaf, scan input, scan enable and chain load, which the stage checks
before and after, so full scan holds with no restitching.

Layout
------

The stage writes the patched DEF, routes the 33 touched nets in a scratch
session in which the other 30,808 nets are special wiring, and splices their
wiring back. From eco.rpt and layers.rpt::

   nets touched by the patch: 33
   nets rerouted: 33, beyond the patch: 0
   cells added, removed, moved or resized: 0 of 637788
   router violations: 0, antenna violations: 0
   M1, V1, M2: 33 nets     V2, M3: 32     V3, M4: 31     V4, M5: 24
   V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0
   nets that the patch does not touch, yet changed: 0

The longest new wires are the chain net of `closing_error` (71.6 um, from
c11r3 to c10r1), the reset copy (53.9 um) and the flag's term into c10r0
(28.6 um). The fix changes the masks M1, V1, M2, V2, M3, V3, M4, V4 and M5 of
the top. V5 to Pad are held, and the frozen table holds them.

Sign-off
--------

``signoff run signoff/sanderling_attn.eco.toml --release`` (build/signoff-eco/):
31 checks passed, and record failed only for want of the ECO's row in
runs/signoff.csv, which ``--record`` then wrote (with --only the checks that
give its figures). Every frozen item had 0 changes (base layers, placement,
clock tree, pins, pin order, outline, ports, and the ten held layers); the
goals gave 0 cells added, removed, resized and moved and 33 nets rerouted of
at least 33. Equivalence proved 7,039 of 7,039 registers' next states and 134
of 134 outputs against the patched synthesis, and the rtl check the same
against the patched RTL. The patched bench, gate simulation, coverage and
mutants ran on the patched copies, and all four [[fault]] entries were
caught by the bench (flag never set, always set, one pass late, kept by
reset).

.. list-table:: Top before and after
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO
   * - setup at SS
     - +78.9 ps
     - +78.4 ps, the same path (`res_ready` to the clock gate of FIFO entry 1)
   * - hold at FF
     - +10.3 ps
     - +10.3 ps, the same path
   * - clock slew at TT
     - 51.8 ps
     - 51.8 ps
   * - static drop, VDD and VSS
     - 1.72% and 1.57%
     - 1.72% and 1.57%
   * - power
     - 263.275 mW
     - 263.277 mW
   * - wire length
     - 1,102,190 um
     - 1,102,555 um
   * - DRC, LVS
     - pass
     - pass

The 0.5 ps lost on the worst setup path lies on a path that the patch does
not touch. Its cause was traced in sign-off's own path reports of the
release run of commit 865807c (timing, func mode, SS, setup report of the
top and of the ECO'd top), read side by side: every stage of the data path
from `res_ready` to the clock gate of FIFO entry 1 has the same delay in
both, and so has the capture clock (1.4671 ns at the gate's clock pin). Only
the launch reference moved. The top's port delays are taken against the
register that sits nearest the mean clock arrival at every corner (the
constraints' `at_mean_arrival`, from sign-off's clock-arrival procedures),
and that register changed: `u_centre.u_east_source.bc_scale[0]` with a clock
arrival of 0.6725 ns at SS on the top, `u_centre.u_value_delay.data_stage[9][15]`
with 0.6730 ns on the ECO'd top. The clock wires are held, but the extracted
load of the clock nets changed by a few attofarads where new wires run
beside them (the root net `clkbuf_0_clk` 30.4917 against 30.4954 fF,
`clkbuf_7_5__f_clk` 8.8373 against 8.8407 fF), which moves the mean arrival
by a fraction of a picosecond and hands the choice to a register 0.5 ps
later at SS. The input delay of `res_ready` (420 ps from that reference)
starts 0.5 ps later with it, and so does every input port's budget; no
path of the design became slower.

Flat timing of the new paths (make eco-flat-timing, base tile's netlist and
SPEF), worst through each flag register, at SS setup and FF hold in the
func mode::

   setup into spare_c11r3_flop_0/D: 110.5 ps, from u_stream_input.head_side[21]
   setup into spare_c11r3_flop_1/D:  74.9 ps, from u_stream_input.head_side[21]
   setup into spare_c10r1_flop_0/D: 480.2 ps, from u_unload.state[0]
   setup into merged[61]/D:        281.9 ps, from u_east_stage.return_data[61]
   hold into spare_c11r3_flop_0/D:  57.5 ps    hold into spare_c11r3_flop_1/D: 64.5 ps
   hold into spare_c10r1_flop_0/D:  39.3 ps    hold into merged[61]/D:         56.3 ps

Before the patch, the capture terms had 211.5 ps of setup slack at SS
(`_23303_/Y` to `u_decode.block[5]`), and the sequencer's error input
222.9 ps; the deepest new cone, the decode logic through four spare gates into
`closing_error`, keeps 74.9 ps.

Bench
-----

The patched bench passes its twelve runs on the patched RTL (13.6 s in the
simulator, pass_cycles 16,449 as before) and fails five of them on release
1.4's RTL, each on the flag alone (``make eco-bench`` and ``make
eco-bench-base`` in a build folder of their own, with the same patches)::

   errors: cycle 490: pass error flag of pass 0 tile 0 at edge 491: expected 1 seen 0
   heads: cycle 29801: pass error flag of pass 17 tile 0 at edge 29802: expected 1 seen 0
   enable: cycle 3915: pass error flag of pass 5 tile 0 at edge 3916: expected 1 seen 0
   reset: cycle 14288: pass error flag of pass 50 tile 0 at edge 14289: expected 1 seen 0
   vectors: cycle 4840: pass error flag of pass 6 tile 0 at edge 4841: expected 1 seen 0

The decode_errors case's result file changes in 48 beats (the flag on beat
16 of each tile of its three passes); the patched model regenerates it in
the copy, and tests/cases stays as released.

What failed and what was not run
--------------------------------

- The patched bench, written from the specification, found that release
  1.4's text gave a `seq_error` pulse within 12 cycles of a beat's
  acceptance, while a beat that waits behind a held QLOAD beat 0 or TAIL
  beat 0 gives its pulse only after the hold ends, up to a pass's unload
  later. The RTL is frozen, so the Interface chapter now states it, and the
  bench checks the 12 cycles only on beats that are not held.
- An equivalence run of the whole top by the project's own checker, from
  the netlist patched in text before layout, failed on the stitched scan
  inputs of the tiles, which the project's run does not hold; it was not
  used. Sign-off's equivalence, which holds them, proved the layout.
- The reset of `closing_error` and `head_error` shows at no port, since
  both are written before they are read; a mutant that drops either reset
  would survive the bench. The four-state reset run probes all three flag
  registers by name instead.
- A mislabelled QLOAD beat of a later pass sets the flag of the pass before
  it, not of the pass whose query it loads, as the specification states.
- Held clock wires keep their width, but the router saw them without their
  non-default rule, so the new wires keep only default spacing from them;
  sign-off's DRC passed.
