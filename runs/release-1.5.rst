Release 1.5
===========

The release run checked out commit 865807c into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff THREADS=4
SIGNOFF_FLAGS=--release``. It rebuilt both levels from the RTL, wrote the
hand-off views, applied the tile's rehearsal patch and the top's pass error
flag to the signed-off databases, synthesized the patched sources, and ran
the whole sign-off of the tile beside its rehearsal, with the release bars on
the tile's own run, and then of the top beside its ECO.

Commit 865807c holds the sign-off figures of every run in runs/signoff.csv,
the ECO's row and the tile rehearsal's renewed with ``--record`` on the
working build (commit b7c23c6). The release run's DEFs of the routed tile,
the routed top, the tile rehearsal and the ECO'd top, and the ECO's
reference netlist, are the same files, byte for byte, as those of the
working build, and the routed tile and top are those of release 1.4.

Since release 1.4 the RTL, the model, the benches and their cases are
unchanged in the repository. The pass error flag is a set of patches under
eco/pass_error/ that make applies to a copy under the build folder, and a
patch of connections that the metal-only ECO stage applies to the routed top
(run record eco-pass-error). The ECO stage now routes the touched nets alone
with every other net held, and can take spare flops.

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sanderling_attn-pass-error: 32 passed; not applicable: antenna, rebuilt

The tile's and both tops' runs carried ``--release`` and compared the lock
and the record. The ECO's frozen check kept base layers, placement, clock
tree, pins, pin order, outline, ports and the layers V5 to Pad with 0
changes; no cell was added, removed, resized or moved, and 33 nets were
rerouted (goal at least 33). Its equivalence check proved the layout's
7,039 registers and 134 outputs against the patched synthesis, its rtl check
against the patched RTL, and its four [[fault]] entries were each caught by
the patched bench.

The kernel stopped both top runs for lack of memory 22 minutes into ``make
signoff`` (04:10), as they reached their placement checks, because test runs
of the ECO's own checks on a stand-in build, and the working build's, ran on
the machine beside them. ``make signoff`` therefore ended with status 2
after the tile's two runs had passed. The remaining steps were run in the
same checkout by their own targets: ``make signoff-top THREADS=4
SIGNOFF_FLAGS=--release`` (31 minutes 16 seconds), beside which a first try
of ``make signoff-eco-top`` was again stopped for memory after 6 minutes,
then ``make signoff-eco-top THREADS=4`` alone (34 minutes 52 seconds), and
the own checks as
``make -k -j1 signoff-checks`` with the same variables as ``make signoff``
beside ``make -k -j3 eco-checks rehearsal-checks handoff-eco``.

Own checks
----------

Every target passed on the release run's databases. ``make -k -j1
signoff-checks`` (1 hour 15 minutes, beside the ECO's sign-off and then its
checks): the floorplan and constraint checks of both levels, the spare check
of both base levels, the scan flush, the four-state reset runs, the SLVT
share, flat timing in both modes at SS and FF, the views against each other,
the top's models and the tile budgets against flat timing, and the drop
sums, all as in release 1.4. ``make -k -j3 eco-checks rehearsal-checks
handoff-eco`` (43 minutes) on the ECO'd top with the base tile, and on the
tile's rehearsal::

   scan flush: 8 top chains and 4 tile chains, every flop compared, SCAN PASS
   reset: 6 runs of the patched RTL and the ECO's netlist, RESET PASS, the
          flag's three registers probed by name and 0 after reset
   flat timing func ss: pass, setup all paths +74.9 ps (into spare_c11r3_flop_1/D)
   flat timing func ff: pass, hold all paths +7.7 ps (kv_value[8] into the skid buffer)
   flat timing shift ss, shift ff: pass
   hold scan_en: 125.3 ps with the port held 40 ps (release 1.4: 125.0 ps)
   model against flat timing at ss and at ff, within 10 ps: pass
   tile port budgets: 426.5/650, 504.9/550, 612.5/700, 576.8/600 ps: pass
   views of the ECO'd top: 412 signal pins in LEF and Liberty, pin tables: pass
   drop: VDD 0.27% + 1.72% = 1.99%, VSS 0.25% + 1.57% = 1.82%: pass
   slvt: 484,376 cells, 27,310 SLVT, 5.64%: pass
   lane columns of the tile rehearsal: 2,976 scripted flops, 0 over 1.0 um
   spares: both ECO'd levels PASS, used spares marked (21 top, 2 tile)
   power at TT, patched bench's workload: 263.611 mW (tile mean 14.692, top 28.542)

The new paths of the flag (named paths, func mode) keep +74.9 ps into
`closing_error`, +110.5 ps into `error_seen`, +480.2 ps into `head_error`
and +281.9 ps into `merged[61]` of setup at SS, and +39.3 ps or more of hold
at FF. The spares left after the ECO no longer reach every cell within
24 um: 497 cells of the centre's north rows, near clusters c10r3 and c11r3
(the fix took both NOR2 of each, and both NAND2, the AOI21 and both flops
of c11r3), lie up to 32.4 um from the
nearest NOR2 left (26.1 um NAND2, 25.7 um AOI21, 26.4 um flop). The check
reports them and does not fail, as planned.

The router's estimate of crosstalk on the ECO'd top (``make eco-crosstalk``,
not a sign-off figure, pending item crosstalk) gives setup at SS -116.4 ps
on 41 of 18,417 endpoints (release 1.4: -57.7 ps on 38 of 18,414). Its
worst path is the flag's: from `u_stream_input.head_side[21]` through the
decode error logic, the sequencer's error input and four spare gates into
`spare_c11r3_flop_1/D` (+74.0 ps without the estimate). With the estimate
its launch clock comes 51.7 ps later, the first gate of the decode logic
takes 45.0 ps more, and the ECO's own nets between clusters c11r3 and c10r3
and into the flop take 69.0 ps more. Next is release 1.4's scan hop at
-57.7 ps. Hold with the estimate is +3.1 ps at FF as before, and the tile
port groups with it are 716.0, 711.3, 692.8 and 646.5 ps, as in release 1.4
but for 692.8 ps (692.5 ps).

Continuous integration passed from a clean clone of commit 865807c with an
empty HOME (13 minutes 15 seconds), the ECO's lock, design and patched bench
items among its runs, and from a clean clone of commit e3304d4, which adds
the records and renames a variable of the ECO's checks (8 minutes 51
seconds).

Not run, and weaknesses
-----------------------

- The reset-reach check (make with RESET_REMOVE) did not run on the three
  new resets of the patched RTL in the release run. It ran after it as
  ``make eco-reset-reach`` on the working build (run record checks-reset,
  section Release 1.5): the reset of `error_seen` is caught by the benches,
  and a mutant that removes the reset of `closing_error` or `head_error`
  survives them, because both are written before they are read; only the
  four-state reset run's flag probe catches them.
- The ECO's checks were changed after commit 865807c in names and in the
  order of their targets alone (commit after this record).
- A single placement draw of each base level, as in release 1.4.
