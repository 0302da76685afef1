Release 1.5
===========

One-command release run (commit ba96707)
----------------------------------------

Commit ba96707 holds the same design files, patches, scripts and
configurations as commit 865807c, plus the records of the run below and one
renamed variable of the ECO's checks. It was cloned into an empty folder
beside the locked limits, with build/ a link to an empty folder under
/var/cache (``signoff lock``: LOCK PASS), and ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` ran in it from 06:56:55 to 08:40:13 on 2026-12-25
and ended with **status 0** after 1 hour 43 minutes 18 seconds, in one
command. No other sign-off or layout run shared the machine; for four
minutes, while the tile's two sign-off runs ran, ``make eco-reset-reach``
(simulator runs, run record checks-reset) did (see the mutants below).

Its steps and their end times: both levels rebuilt from the RTL and the
hand-off written (07:01); the tile's rehearsal, the top's ECO and the
patched sources' synthesis (07:05); the tile and its rehearsal side by side
(07:18)::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

the top and the ECO'd top side by side (08:02)::

   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sanderling_attn-pass-error: 32 passed; not applicable: antenna, rebuilt

(the checks of each run, its frozen items and main figures are in
runs/release-1.5-signoff.txt, written by runs/signoff_excerpt.py from the
runs' report.json; the tile's rehearsal ran without the release bars, as
``make signoff`` runs it) and ``make -k -j3 signoff-checks eco-checks
rehearsal-checks handoff-eco``
(08:40), every target passing. The memory in use on the machine, sampled
every 20 seconds from 07:31 (as the two top runs started) to the end, was at
most 27.0 GB of 47 GB, at 07:32.

Against the run of commit 865807c below, read file by file:

- the DEFs of the routed tile, the routed top, the tile's rehearsal and the
  ECO'd top, every intermediate DEF of both ECO stages, the netlists of the
  routed levels and of the ECO'd top, and the ECO's reference netlist are the
  same files, byte for byte (sha256);
- the tile's GDS is the same file; the top's and the ECO'd top's GDS differ
  only in the date fields of the library and structure headers
  (``python3 checks/gds_same.py``: 1,494 bytes differ, 0 outside them);
- the 72 reports and tables of the own checks and the ECO stages (flat
  timing, views, budgets, drop, SLVT, power, crosstalk estimate, spares,
  scan, reset, lane columns) are the same files but for the run times in the
  two ECO stages' reports, and the 63 logs of the own checks differ only in
  the tools' lines of run time and memory, so each figure of the section Own
  checks below stands for this run too;
- sign-off's figures are the same in all four runs but for the simulator's
  run time and one: the tile's mutants caught **27 of 30 (90%, at least
  85)** against 28 of 30. Mutant 22 (`~total[33]` stuck at 1 in the row
  sum's saturating add) was proved equivalent in 3.7 seconds in the run of
  865807c and in release 1.4's; in this run its proof stopped at sign-off's
  CPU limit of 20 seconds (07:16, while the simulator runs of ``make
  eco-reset-reach`` shared the machine), so it counts as a survivor. It
  lies in the row sum's saturation, which no legal stream reaches (pending
  item mutant-row-sum-flag).

Release 1.5 is declared at commit ba96707 on this run. Continuous
integration passed from a clean clone of commit a136092, which records it,
with an empty HOME (8 minutes 7 seconds); its own run of the tile's mutants
counted mutant 22 as equivalent again, with the machine otherwise idle.

Run of commit 865807c
---------------------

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
~~~~~~~~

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
~~~~~~~~~~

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
- In the one-command run one equivalence proof of the tile's mutants
  stopped at sign-off's CPU limit while the simulator runs of ``make
  eco-reset-reach`` shared the machine, so the run counts 27 of 30 mutants
  caught where an unshared run proved the 28th equivalent. The mutant
  figure of a release run depends on what else runs beside it.
- The memory of the one-command run was sampled from 07:31, when the two top
  runs started, not from the start.
