Release 1.4
===========

The release run checked out commit 4d7c947 into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff THREADS=4
SIGNOFF_FLAGS=--release``. It rebuilt both levels from the RTL, wrote the
hand-off views, applied the metal-only rehearsal's patches to both levels'
signed-off databases, and ran the whole sign-off of the tile beside its
rehearsal, with the release bars on the tile's own run, and then of the top
beside its rehearsal, with the release bars on the top's own run.

Commit 4d7c947 holds the sign-off figures of both levels and both rehearsals
in runs/signoff.csv, renewed by whole sign-off runs with ``--record`` on the
working build of commit fda0fe6 (commit f7e6ecb). Commit 4d7c947 differs from
f7e6ecb only in how the top's placement holds the spare flops' clock pins,
which the early check needed (run record spare-cells). The release run's
DEFs of the routed tile, the routed top and both rehearsals are the same
files, byte for byte, as those of the working build on which the records
were written.

Since release 1.3, both levels carry spare cells for metal-only fixes, 20
clusters of 19 cells in the tile and 80 in the top, placed and tied by the
placement stage and held against the later stages, with the spare flops on
the scan chains and on the clock tree (floorplan chapter, section Spare
cells). A metal-only ECO stage under eco/ and a rehearsal configuration of
each level come with them. The scan flush counts flops by Liberty function.
The RTL and the testbench are unchanged.

Sign-off
--------

::

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sanderling_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sanderling_attn-rehearsal: 31 passed; not applicable: antenna, rebuilt, faults

Both levels' own runs carried ``--release`` and the lock was compared. Every
run compared its record, and the rehearsals' frozen checks kept base layers,
placement, pins, pin order, outline, ports and logic with 0 changes, no cell
added, removed or moved, and 7 nets rerouted in the tile and 4 in the top
(goal at least 4 each).

The top's rehearsal was stopped by the kernel for lack of memory while the
top's own run went on beside it, because a power analysis and continuous
integration of the working copy ran on the machine at the same time. ``make
signoff`` therefore ended with status 2 after the top's own run had passed
(52 minutes 8 seconds). The top's rehearsal was then run alone in the same
checkout by its own target, ``make signoff-rehearsal-top THREADS=4`` (38
minutes 7 seconds), and the remaining steps of ``make signoff`` by theirs,
``make -k -j2 signoff-checks`` with the same variables and ``make -k
rehearsal-checks``, each on the release run's databases.

Own checks
----------

Every target of ``make signoff-checks`` passed on the release run's
databases (30 minutes 51 seconds): the floorplan and constraint checks of
both levels, the spare check of both levels, the scan flush through every
chain with flops counted by Liberty function, the four-state reset
simulations, the SLVT share, flat timing in both modes at SS and FF, the
views against each other, the top's models and the tile budgets against flat
timing, and the drop sums. ``make rehearsal-checks`` passed on the
rehearsal's databases (39 minutes 32 seconds): the scan flush of both
levels, the lane-column report, flat timing in both modes at both corners,
and the drop sums of the rehearsal runs.

::

   spares check: PASS (tile)        spares check: PASS (top)
   flat timing func ss: pass        flat timing shift ss: pass
   flat timing func ff: pass        flat timing shift ff: pass
   hold scan_en: worst slack 125.0 ps with the port held 40 ps, from scan_en to spare_c0r3_flop_1/SE
       (75.0 ps with it changing at 338.1 ps, as constrained)
   model against flat timing at ss, within 10 ps: pass
   model against flat timing at ff, within 10 ps: pass
   tile port budgets against flat timing at ss: pass
   bc_* rst_n   426.5 of 650    ul_*   504.9 of 550    scan_in*   612.5 of 700    scan_out*   576.8 of 600
   VDD: 0.27% + 1.72% = 1.99% against at most 3.0%: pass
   VSS: 0.25% + 1.57% = 1.82% against at most 3.0%: pass
   all cells: 484376, SLVT 27310, 5.64% against at most 28%
   rehearsal: SCAN PASS (tile), SCAN PASS (top), 2976 scripted flops, 0 over 1.0 um,
       flat timing pass in all four runs, VDD 1.99% and VSS 1.82%: pass

Across the tiles' edges flat timing at FF holds +66.6 ps into the tiles and
+33.4 ps out of them, and at SS sets up with +260.7 and +213.3 ps. Over all
paths in `func` it reads +89.6 ps of setup at SS and +7.7 ps of hold at FF,
from the port `kv_value[8]` to `u_centre.u_stream_input.skid_value[8]`, and
+5.7 ps of hold at FF in `shift` on the same path. The rehearsal's flat
timing gave the same worst figures.

.. list-table:: Figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, tile and top
     - +18.2, +35.8 ps
     - +18.2, +78.9 ps
   * - hold at FF, tile and top
     - +12.1, +10.6 ps
     - +11.6, +10.3 ps
   * - rehearsal setup at SS, tile and top
     - -
     - +15.5, +78.9 ps
   * - drop, tile and top, VDD
     - 0.25%, 1.75%
     - 0.27%, 1.72%
   * - drop, tile and top, VSS
     - 0.20%, 1.59%
     - 0.25%, 1.57%
   * - clock slew at TT, tile and top
     - 42.4, 53.6 ps
     - 46.7, 51.8 ps
   * - port register skew at SS, tile and top
     - 18.9, 27.0 ps
     - 19.5, 27.8 ps
   * - cells at 16 tiles (spares)
     - 485,372
     - 484,376 (7,600)
   * - tile, top cells
     - 28,620, 27,452
     - 28,416, 29,720
   * - SLVT share
     - 7.98%
     - 5.64%
   * - workload power at TT
     - 267.051 mW
     - 263.609 mW
   * - sign-off's top power
     - 266.7 mW
     - 263.3 mW

The tile's least hold fell by 0.5 ps, on the scan hop from the spare flop
`spare_c2r1_flop_1` to `u_accumulator.g_lane[9].u_lane.base[13]`, which the
repair's 8 ps margin leaves unbuffered (run record spare-cells). The top's
least hold fell by 0.3 ps, on a scan hop of the value delay that the ECO
repairs to its margin of 10 ps, as it did release 1.3's worst hop. The
tile's rehearsal reads 2.7 ps less setup than its base on the same path,
because the register that sign-off finds at the mean clock arrival moved
(run record eco-rehearsal).

The router's estimate of crosstalk, run on the working build whose layouts
this run rebuilds, gives the top -57.7 ps of setup at SS on 38 ends (release
1.3: -24.7 ps on 81), on one scan hop across the west half of the die, and
meets the rest (run record spare-cells, section "Router's estimate of
crosstalk"). One more try at it (run record top-crosstalk, try 11) was not
taken.

Continuous integration (``env -i PATH=$PATH HOME= .ci/run``) passed from a
clean clone of commit 4d7c947 in 10 minutes 34 seconds, beside the release
run. It passed again from a clean clone of commit db592d0, which
declares the release and changes documents alone, in 7 minutes 47 seconds.

Not run
-------

The workload power analysis, the cell account and the router's estimate ran
on the working build, not on the release run's databases, which are the
same DEFs. The strap currents of the integration notes were not summed
again. A second draw of placement was not tried.
