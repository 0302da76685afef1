Unload timing bench
===================

A one-line fault in the start of the unload passed every run of the engine
bench and sign-off's mutation check, because no bench timed the result beats.
The unload timing bench (tests/unload_tb.sv, ``make unload-bench`` and ``make
unload-tiles``) now checks the latencies and the pacing that the Design plan,
section Unload and throughput, gives. The RTL is unchanged; the runs below
are on the RTL of commit 3c8fb27.

The fault
---------

rtl/top_unload.v, line 87, ``if (wait_count == 3'd1)`` inverted to ``if
(!(wait_count == 3'd1))``. The unload sequencer then leaves its wait state
one cycle after a pass's capture instead of six, so every pass is read five
cycles earlier. The first result beat leaves 26 cycles after the beat that
captures the pass's banks instead of 31, the last 297 instead of 302 (16
tiles), and one-block passes follow each other every 359 cycles instead of
364. The values do not change: the engine bench, which compares every result
beat with the reference model, passed all 12 of its runs on a copy of the
project with the fault (a clone outside the repository).

The engine bench is one of the locked testbenches and stays as it is. The
checks are in a second bench of the top, which drives legal series of passes
with bf16 scales of 1.0, random int4 keys and queries, and E4M3 values with
exponents of at most 7, and checks:

* each pass's first and last result beats are transferred no earlier than
  31 and 17 x `TILES` + 30 cycles after the capturing beat is accepted, and
  exactly then when `res_ready` has been high from 64 cycles before that
  beat; the first beat is not offered earlier either;
* with no gap and no stall, six one-block passes start 129, 129, then
  17 x `TILES` + 92 cycles apart three times, and four passes of 5 and 6
  blocks start 65 + 64 x blocks cycles apart (no stall);
* every pass gives 17 x `TILES` beats with `res_last` on the last alone, and
  beat 16 of tile t carries t and the pass's head.

Its runs are ``+test=ready`` (no gap, no stall: 15 passes) and ``+test=stalls
+seed=1`` and ``+seed=2`` (source gaps, sink stalls, a sink stopped for 800
cycles and a slow sink: 13 and 10 passes). It checks no result value.

Runs
----

Each check was seen to fail on a copy of the project (clones outside the
repository, each with its own build folder):

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - result
   * - line 87 inverted
     - engine bench, 12 runs
     - pass
   * - the same
     - unload bench ``+test=ready``
     - fails from cycle 229: "first result beat of pass 0 offered 26 cycles
       after the beat that captures its banks, expected at least 31", then
       "left 26 cycles ..., expected 31" and "last result beat of pass 0 left
       297 cycles ..., expected 302"
   * - the same
     - ``+test=stalls +seed=1`` and ``+seed=2``
     - fail: "first result beat of pass 0 offered 26 cycles ..., expected at
       least 31" (seed 2: transferred after 29 cycles, behind a stall)
   * - line 87 inverted, the bench's latency and offer checks returning at once
     - ``+test=ready``
     - fails: "one-block passes: pass 3 started 359 cycles after the one
       before, expected 364" (passes 4 and 5 too), and "0 latencies checked,
       0 exact, for 15 passes with the sink always ready", "nothing was
       checked"
   * - the same
     - ``+test=stalls``, both seeds
     - fail: "nothing was checked"
   * - lines 156 and 159: `push_last` from the summary tag, and the query
       index inverted in bit 0
     - all three runs
     - fail: "res_last is 1 on beat 16 of tile 0 of pass 0" and "beat 16 of
       tile 0 of pass 0 carries query index 1 and head 40, expected 0 and 40"
   * - the bench expecting 66 + 64 x blocks between passes of 5 and 6 blocks
     - ``+test=ready``
     - fails: "pass 1 started 385 cycles after the one before, expected 386"
   * - none
     - the three runs at 16, 12 and 14 tiles
     - pass; at 16 tiles 6,335, 16,965 and 12,867 cycles in 0.5, 1.3 and 1.2 s;
       30 of 30 latencies exact in ``+test=ready``, 4 of 26 and 4 of 20 in the
       runs with stalls, where the others are held to the lower bound
   * - none, on release 1.5's patched sources (``make unload-bench-eco``)
     - the three runs at 16 tiles
     - pass

Sign-off
--------

``signoff/sanderling_attn.toml`` and ``signoff/sanderling_attn.eco.toml``
name the bench as an extra bench with its three runs. Sign-off runs an extra
bench in its coverage and mutation checks, beside the design's own bench, but
not in its bench check, and at a release only the design's own bench counts.
So ``make ci`` runs the unload bench's runs itself: at 16, 12 and 14 tiles in
``ci-tests``, and on the patched sources in ``ci-bench``.

Sign-off's mutation check of the top with both benches, with the bench and
configuration of commit e085d09: 29 of 30 caught and 20 of 20 in control logic, the same as
release 1.5's run. The survivor is mutant 22, the value-scale index of the
pending row mutant-value-scales-index. The check's note gives 96.7% (all) and
100.0% (control) by the engine bench alone, "which is what binds at a
release". The draw holds no mutant of line 87, so this run does not show
the bench catching that fault; the copies above do. Sign-off's coverage check
of the top ran both benches (line0 and line1 under its coverage folder) and
passed with 100.0% of lines and branches, the same by the engine bench alone.

Weakness: at a release, sign-off's mutation bar is judged on the locked
engine bench alone, which does not see this fault.

Release runs
------------

Commit ebb28cd, cloned into an empty folder with build/ a link to an empty
folder under /var/cache, ``make signoff THREADS=4 SIGNOFF_FLAGS=--release``:
the tile, its rehearsal and the top reached SIGNOFF PASS; the ECO'd top's
sign-off, then run beside the top's, was ended by the kernel's out-of-memory
killer (a python3 process of 9.5 GB) 44 minutes into the command, which
ended with status 2. Commit 4e717a0 makes ``make signoff`` run the two top
runs one after the other.

Commit 4e717a0, cloned the same way (``signoff lock``: LOCK PASS in the CI
run of the same commit), ``make signoff THREADS=4 SIGNOFF_FLAGS=--release``
from 09:30:35 to 11:07:51 on 2026-12-26, **status 0** after 1 hour 37
minutes, in one command. The CI run of the same commit (``.ci/run`` with an
empty HOME, status 0 after 13 minutes) shared the machine from 09:34 to
09:47; no other sign-off or layout run did. Memory was not sampled. End
times of the four sign-off runs (their report.json)::

   09:46:56  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   09:47:32  SIGNOFF PASS attn_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   10:05:48  SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   10:26:39  SIGNOFF PASS sanderling_attn-pass-error: 32 passed; not applicable: antenna, rebuilt

then ``make -k -j3 signoff-checks eco-checks rehearsal-checks handoff-eco``,
every target passing. The excerpt runs/bench-unload-signoff.txt, written by
runs/signoff_excerpt.py from the four report.json files, holds each check's
count of items and the frozen check's items; it equals release 1.5's excerpt
line for line but for the tile's mutant figure (93.3% here, 90% there, where
one proof reached sign-off's CPU limit). Sign-off's slack figures are those of release 1.5:
setup +18.2 ps at the tile, +78.9 ps at the top and +78.4 ps at the ECO'd
top; hold +11.6, +10.3 and +10.3 ps. With --release, sign-off's coverage
and mutation checks ran the engine bench alone (only bench0 and line0 under
their folders): 29 of 30 mutants caught at the top and at the ECO'd top
(96.667%, 20 of 20 in control logic), the survivor again mutant 22 of the
pending row mutant-value-scales-index; 28 of 30 at the tile (one proved
equivalent, one set aside), 19 of 20 in control logic. The draw again holds
no mutant of line 87 of the unload, and the unload bench took no part, so
these runs do not show sign-off catching that fault; the unload bench ran in
the CI run of the same commit, at 16, 12 and 14 tiles and on the patched
sources, and passed.
