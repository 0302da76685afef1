Bench survivors and the held series
===================================

Three kinds of mutant survived the benches, and `seq_busy` went unchecked
while `seq_enable` held a series back.

Clock gate with an inverted clock pin
-------------------------------------

With its clock pin inverted, a gate clocks its flops on the falling edge of
`clk`, half a cycle early, with the same data and the same enable. No register
behind a gate is read at the rising edge that follows its write. Accumulator
rows come back four value beats later, and the bank copies a row one cycle
after its last update. The score buffer is read about 60 cycles after the
write, and the query register no earlier than two beats after the last key of
a pass. In the cycle that copies the value scales, the lanes read the pending
set, not the active one. FIFO entries are read no earlier than the cycle after
the count rises. Every result then matches at every rising edge, so a check
at the edges alone can't see the fault.

The project's clock gate model now keeps the times of the last rising and the
last falling edge of any gated clock. Every gate takes the same clock, so a
gated clock that rises in the time step in which another falls stops the run
with an error. Only gated clock edges are watched, which keeps the engine's 12
runs at 14 s together in Verilator, against 10 s without the check and 33 s
when every gate's clock pin was watched. The engine bench names the model among its files. The tile's
own runs (``make tile-bench``) use it too, but sign-off's tile bench takes the
kit's model, so the survivor stays at that level until the tile's bench file
list names the project's model. The engine bench also fails when an output
moves while `clk` is low.

The model was seen to fail on copies of the RTL (build/benchfix-mutant):

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - result
   * - row 2 gate of the accumulator on ``~clk``
     - tile bench ``+test=directed``
     - stops at 149 ns: "the gated clock rises where another gate's falls", in
       ``u_accumulator.g_gate[2].u_gate.u_icg``
   * - the same
     - engine bench ``+test=directed``
     - stops at 160 ns in ``g_tile[0].u_tile.u_accumulator.g_gate[2].u_gate.u_icg``
   * - the FIFO's output gate on ``~clk``
     - engine bench ``+test=directed``
     - stops at 23 ns, where a query gate meets it; with the model's check
       left out, fails from cycle 313: "an output changed while clk was low"
   * - none
     - all 12 runs of each bench
     - pass

Sign-off's mutant check, run with the benches of this record
(build/benchfix-signoff-*), caught the inverted gate where the model is among
the bench files. The tile's seed 7 run took a copy of the project outside the
repository whose tile bench file list names the model.

.. list-table::
   :header-rows: 1

   * - level, draw
     - survivors before
     - caught, all and control, before
     - caught after
   * - `sanderling_attn`, default draw
     - value-scale index
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - `sanderling_attn`, seed 2
     - row 0 gate of the accumulator of tile 15 (mutant 12), row-sum flag
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20, mutant 12 caught by ``+test=enable``
   * - `attn_tile`, default draw
     - row-sum flag, and three outside this record
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - `attn_tile`, seed 7, model in the bench files
     - row 2 gate of the accumulator (mutant 23), row-sum flag, score buffer
       enable
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20, mutant 23 caught by ``+test=saturation``

Value-scale index
-----------------

The lane scale is selected as ``dimensions[5*quarter +: 5]``. The index is at
most 15, and of the six bits that synthesis gives it, bits 4 and 5 are
constant 0. The surviving mutant sets bit 5, so the index is 32 or more and
points beyond the 20-bit vector, which leaves the select undefined. Verilator
sizes the index to the five bits that address 20 bits and drops bit 5, so in
the simulator that sign-off's bench runs, the mutant equals the design under
every input, and no stream can show it there.

In four states the undefined select is unknown, and the tile bench sees it. A
copy with the index written as ``{1'b1, 5'(5 * quarter)}`` passes the tile
bench run ``+test=scales`` in Verilator (51 result beats, no miss) and fails
it in the four-state simulator, with `ul_data` unknown in all 51 result beats.
The design passes the same four-state run.

Row-sum saturation flag
-----------------------

The row sum cannot saturate. A token adds m'p x 2^(e'p + 4), at most 2^14 for
the largest probability (0x38, m'p = 8, e'p = 7). Rescaling only shifts right,
and a pass has at most 65,535 tokens, so the row sum stays at or below
65,535 x 2^14 = 1,073,725,440, below 2^31 - 1. The overflow term is therefore 0
in every update, and the flag is 0 from the first update of every pass. A
mutant that holds the flag or its input at 0 changes nothing.

The mutant that inverts ``base_flag`` in ``base_flag | overflow`` sets the flag
at the first update of a pass and then toggles it at every update. The row sum
is updated once per value token, 16 times a block, so every pass has an even
number of updates, and the flag that the bank captures at the last one is 0
again. No legal stream has a pass with an odd number of value tokens, so no
test can show this mutant.

`seq_busy` while a series is held
---------------------------------

The sequencer computes busy from the input buffer's head register, the open
series and the results still owed. A series held back by `seq_enable` leaves
its first beat in the head register, so the RTL raises `seq_busy` for it. This
agrees with the rule that `seq_busy` is high while the engine holds an accepted
beat, and the Interface chapter now states it for a held series instead of
leaving it free. The engine bench run ``+test=enable`` requires `seq_busy` high
once the first beats of a held series are accepted and low while `seq_enable`
is low and no beat has been offered. The exemption that skipped the low check
for 12 cycles after `seq_enable` was low is gone. The run passes.

Query scale held from quarter 0
-------------------------------

`tile_dot` registers the query and key scales with each product beat and
holds them from a key's quarter 0 until its dot product is complete. The
survivor of the tile's control draw (mutant 95) inverts the load condition of
the query mantissa alone. That register then loads in every cycle but a
quarter 0, so a score takes the mantissa that the query register held when
quarter 3 was read. The two differ only when a QLOAD for the tile writes a new
query scale between a key's quarter 0 and its quarter 3. The top never
presents that. Decode discards a QLOAD among keys, and the next pass's QLOAD
for tile 0 follows the last key beat by two cycles or more, behind its CONFIG
beat, so the register changes after that key's quarter 3 has been read. A copy of the RTL with the
mutation passed all 12 engine runs and four random-start reset runs, and no
stream at the top can show it.

At the tile's ports the outcome is specified. The Interface chapter has the
query register read in the cycle after a KEY beat enters the tile and never
later, and the scale product formed on quarter 0. The tile bench run
``+test=query_scale`` now ends with three passes (16, 32 and 48 tokens) in
which a QLOAD for the tile writes another query scale after quarter 0, 1 or 2
of every key, and the pass's own scale after quarter 3. The other scale has the
sign inverted, the exponent 8 higher and mantissa bit 6 flipped, and the
QLOAD carries the pass's own query lanes. Gaps of 1 to 3 cycles come before
20% of the beats. Every score must still take the pass's scale, so the
reference model is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - tile bench, all 12 runs (``make tile-bench``), and the same in four
       states
     - pass
   * - tile bench on the copy with the mutation (build/mutants/copy-scale)
     - ``+test=query_scale`` fails with 195 misses, the first at pass 14, the
       first pass of the new series; the other 11 runs pass
   * - ``signoff run signoff/attn_tile.toml --only bench``
     - 15 of 15 items, 22.6 s (23.0 s before)
   * - ``signoff run signoff/sanderling_attn.toml --only bench``
     - 15 of 15 items, `pass_cycles` 16,449

.. list-table:: Sign-off's mutant check, `attn_tile`, default draw
   :header-rows: 1

   * - bench
     - caught, all
     - caught, control
     - survivors
   * - before
     - 28 of 30
     - 18 of 20
     - 2, 15, 93, 95
   * - with the new series
     - 28 of 30
     - 19 of 20
     - 2, 15, 93; 95 caught by ``test=query_scale``

Pipeline valid flags after a reset
----------------------------------

Two survivors change a tile pipeline valid flag at reset: mutant 93 leaves
``sum_valid`` of `tile_dot` without its reset, and mutant 2 sets
``code_valid`` of `tile_probability` to 1 in reset. Each lets one stray event
happen just after a reset, and every pass overwrites what it touches before
anything reads it.

Without the reset of ``sum_valid``, a beat at the product stage at the reset
edge goes on into the quarter accumulation. If it was a quarter 3, one score
is written 5 cycles after the reset into the score buffer entry of its stale
token and half, it can raise the block maximum, and with token 15 it updates
the key-side maximum and shift 7 cycles after the reset. Every key block
writes all 16 entries of its half before a tap reads any of them, token 0 of
each block reloads the block maximum, and the end of a pass's first block
loads the key-side maximum and shift without reading the old ones.

With ``code_valid`` set to 1 in reset, the probability register loads once
more in the cycle after the reset. Only value beats read it. The same reset
empties the value delay and the broadcast stages, so the first value beat after
it is token 0, quarter 0 of a pass's first value block, and that beat's own
tap reloads the register before the value arrives.

Copies of the RTL with each mutation (build/mutants/copy-sum-valid and
copy-code-valid) passed every run below. A variant of the tile's reset run,
kept out of the bench, placed 48 resets one beat apart through key block 0. A
print added to the copies showed the stray events: scores with tokens 2, 5, 12
and 15, a key-side maximum update 7 cycles after the reset, and 56 extra
probability loads. The run still passed.

.. list-table::
   :header-rows: 1

   * - run
     - ``sum_valid`` without reset
     - ``code_valid`` set in reset
   * - tile bench, 12 runs, and 8 random-start reset runs
     - pass
     - pass
   * - tile bench in four states, 12 runs
     - pass
     - pass
   * - four-state tile reset check
     - pass
     - pass
   * - engine bench, 12 runs, and 4 random-start reset runs
     - pass
     - pass
   * - reset run with 48 reset positions, four states
     - pass, 4 stray scores
     - pass, 56 stray loads

No stimulus at the ports can show these two mutants. The flags stay reset in
the design, because the Interface chapter loses everything in flight at a
reset.
