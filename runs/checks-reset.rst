Four-state reset
================

Targets ``make reset-tile`` and ``make reset-top`` (build/checks/reset_*.log),
and the same with ``CHECKS_TILE_STAGE=final`` for the routed tile. The
simulator runs in four states, so every register starts unknown. The inputs
are unknown until the last cycle of reset, `rst_n` is low for one cycle, the
minimum of the Interface chapter, and `scan_en` is held low throughout,
because a scan flop with an unknown enable can't be reset.

At the top, the outputs `kv_ready`, `res_valid`, `res_last`, `seq_busy`,
`seq_done` and `seq_error` must be known in every cycle from the fourth
after the cycle in which `rst_n` is low, which is the depth of the reset
pipeline. All but `kv_ready` must be low until the first beat, and
`kv_ready` must rise 5 to 7 cycles after reset. A pass of 16 tokens follows
(CONFIG, 64 QLOAD beats, one key block and the TAIL block) with the stream's
data inputs unknown between beats and a random sink. `res_data` must then be
known in every valid beat, and the pass must give 272 beats, `res_last` on
the last, one `seq_done` pulse and no `seq_error`. `res_data` is held only
while `res_valid` is high, because the FIFO's data registers have no reset. It
was unknown in 7 of the 61 idle cycles. `scan_out` carries test data only
and is not held. Each run is made once with 64 idle cycles ahead of the pass
and once with the pass offered from the first cycle after reset, with the
top as RTL and every tile as RTL and as its placed and its routed netlist,
and with the top as its own netlist too.

The tile's only functional output is `ul_data`, which must be known and 0 from
the second cycle after reset while no unload request selects the tile. The
tile's inputs stay unknown until its flops clear, one cycle after `rst_n`
rises, because the top's stages in front of the tile leave their own unknown
start state on that same edge. The unload select flop then takes an unknown
request in the edge on which it clears, so `ul_data` depends on its reset. In
the first version of the check the inputs became known one cycle earlier, the
select flop reloaded a known 0 without its reset, and the check could not
fail.

.. list-table::
   :header-rows: 1

   * - run
     - tiles
     - result
   * - tile alone
     - RTL, placed, routed
     - pass
   * - top, 64 idle cycles
     - RTL, placed, routed
     - pass, `kv_ready` after 5 cycles, 272 beats
   * - top, pass offered at once
     - RTL, placed, routed
     - pass, `kv_ready` after 5 cycles, 272 beats
   * - top netlist, placed and routed, both ways (``make reset-top-netlist``)
     - placed, routed
     - pass, `kv_ready` after 5 cycles, 272 beats

The check was seen to fail with no reset cycle (``RESET_ARGS=+reset_cycles=0``),
where `seq_error`, `seq_done` and `seq_busy` were unknown in the fourth
cycle, and with the check started one cycle early, where `res_last` was
still unknown. It also failed on copies of the design outside the
repository:

* without the reset of the FIFO's pointers, `res_valid` and `res_last` were
  unknown in the fifth cycle;
* with the tile's unload select flop fed from its own output in the placed
  netlist, `ul_data` had 113 unknown bits;
* without the reset of the tile's input valid and unload select flops
  (``make reset-tile RESET_REMOVE=rtl/attn_tile.v:83``), `ul_data` had 128
  unknown bits in the second cycle after reset.

Removed resets
--------------

``RESET_REMOVE=FILE:LINE`` makes a run-time copy of the RTL under
build/checks/removed in which the reset tested at that line never acts, and
builds the reset checks and both benches from it. Each of the 32 synchronous
resets of the RTL was removed in turn and judged by the four-state checks and
by the reset runs of both benches, from a start of zeros and from three random
start states (``make engine-random-start`` and ``make tile-random-start``).

.. list-table::
   :header-rows: 1

   * - resets
     - four-state, top
     - four-state, tile
     - engine bench `+test=reset`
     - tile bench `+test=reset`
   * - decode (2), FIFO pointers and port valid (2), sequencer relay, stream
       input port ready, unload state, credits and tags (3), west strip
     - fail
     - not run
     - fail
     - not run
   * - FIFO `res_last`, sequencer, stream input occupancy
     - fail
     - not run
     - pass
     - not run
   * - unload end event, value delay valid stages
     - pass
     - not run
     - fail
     - not run
   * - tile input valid and unload select
     - pass
     - fail
     - pass
     - fail
   * - tile pipeline valid flags (14: accumulator 3, dot product 3, maximum 2,
       probability 2, score scaling 4)
     - pass
     - pass
     - pass
     - pass
   * - broadcast source and side stage valid and select bits
     - pass
     - not run
     - pass
     - not run

Every random start gave the same verdict as the start of zeros. The engine
bench caught the unload end event and the value delay with its resets in each
cycle from a pass's last value beat to its first result beat. Without either
reset a pass end that was in flight reaches the unload after the reset, which
reads the banks and sends result beats that no pass owes ahead of those of
the next pass. The tile bench
caught the tile's input valid and unload select flops with a read presented
while the tile is in reset, which returned bank data instead of 0. Before these
runs were added, 19 resets passed every check and run, and 16 still do:

* the tile's 14 pipeline valid flags each clear one stage of a pipeline whose
  other stages have their own reset. Removed alone, the flag lets one beat that
  was in flight at the reset, or one random event from the start state, run
  on. Such a beat writes the score buffer, the maximum, the accumulators or
  the bank, and every pass writes each of these before it reads it (the first
  key block sets the maximum, the first token clears the accumulators, and
  the bank is read only after a pass captures it), so no port shows it;
* the broadcast source and side stage deliver the same kind of stray beat or
  unload select to the tiles. A stray read returns data that the centre merge
  drops, because the unload's tags are reset and no read of a pass can be in
  flight until a new pass ends.

They stay in the design, because the Interface chapter loses everything in
flight at a reset, but no test at the ports can show their need.

Release 1.5: the pass error flag's resets
-----------------------------------------

``make eco-reset-reach`` (eco/reset_reach.mk) removes each of the three
synchronous resets that the pass error flag's RTL patch adds, alone, in a
copy of the patched RTL under build/eco/reset-reach, and judges the copy by
the top's four-state reset runs of the patched reset bench (64 idle cycles,
and the pass offered at once) without and with the flag's registers probed
by name, by the patched engine bench's twelve runs, and by its reset run
from three random start states. It ran on the working build at commit
5865100 (2 minutes 56 seconds):

.. list-table::
   :header-rows: 1

   * - register (line of the patched RTL)
     - four-state, top
     - four-state, flag probed
     - engine bench, twelve runs
     - random start, three seeds
   * - `error_seen` (top_decode.v, 210)
     - fail
     - fail
     - fail (`+test=reset`)
     - fail (all three)
   * - `closing_error` (top_decode.v, 219)
     - pass
     - fail
     - pass
     - pass
   * - `head_error` (top_unload.v, 118)
     - pass
     - fail
     - pass
     - pass

Without its reset, `error_seen` keeps an error that came before a reset in
mid-pass, and the engine bench's reset run saw the flag set on pass 46, the
first after that reset; in the four-state run `res_data` was unknown in
valid beats from cycle 499, the flag's bit. `closing_error` and `head_error`
show at no port, in the same way as 16 resets of release 1.4's RTL: each is
written before it is read after any reset. `closing_error` is loaded at the
capture of the pass that ends next, its last value beat, and is read only by
that pass's end event, which reaches the unload through the value delay
later; the value delay's stages and the unload's tags are reset, so no end
event of a pass from before the reset can read it. `head_error` is loaded by
the end event and read at beat 16 of the same pass's results. Only the flag
probe of the four-state runs, which judges the register itself, catches
them; a mutant that removes either reset would survive the benches.

The target stops, and was seen to stop, on a register whose reset test is
not found exactly once (a register name that the patched RTL lacks) and on a
run that ends without its bench's verdict line (the simulator replaced by a
command that prints nothing).
