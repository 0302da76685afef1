Runs
====

Each run that decided something has a short record in this folder. Timing is
at SS for setup and FF for hold, with the constraints of the `func` mode. A
dash means that the stage did not reach the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level, make target
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - GR overflow
     - DRC
     - cell area (um2)
   * - :doc:`r01-tile-place`
     - `attn_tile`, ``place-tile``
     - fcf63d1
     - detailed placement, ideal clocks
     - 0 (worst +19.8)
     - 0
     - -2.4
     - 0 (estimate)
     - -
     - 4,796.0
   * - :doc:`tile-cts`
     - `attn_tile`, ``cts-tile``
     - aa0fe0c with the stages of 53681ab
     - clock tree and repair
     - 0 (worst +31.0)
     - 0
     - +8.0
     - -
     - -
     - -
   * - :doc:`tile-route`
     - `attn_tile`, ``route-tile``
     - aa0fe0c with the stages of 53681ab
     - global and detailed routing
     - 0 (worst +36.7 at global route)
     - 0
     - -
     - 0 edges short of tracks
     - 0
     - -
   * - :doc:`tile-eco`
     - `attn_tile`, ``route-tile``
     - aa0fe0c with the stages of 53681ab
     - ECO and final database, extracted
     - 0 (worst +46.9)
     - 0
     - +8.1
     - -
     - 0
     - 5,172.2 with taps
   * - :doc:`tile-signoff`
     - `attn_tile`, sign-off
     - aa0fe0c with the stages of 53681ab
     - whole sign-off: FAIL, bench checks timed out
     - 0 (worst +54.0)
     - 0
     - +7.8
     - -
     - 0
     - 5,172.2 with taps
   * - :doc:`tile-scan-order`
     - `attn_tile`, ``route-tile``, 4 threads
     - 4ed1120
     - routed, scan by clock gate
     - 0 (worst +35.1)
     - 0
     - +10.5
     - 0 edges short of tracks
     - 0
     - 4,969.4 with taps
   * - :doc:`tile-signoff`
     - `attn_tile`, whole sign-off
     - 4ed1120
     - SIGNOFF PASS
     - 0 (worst +43.5)
     - 0
     - +8.7
     - -
     - 0
     - 4,935.5
   * - :doc:`top-floorplan`
     - `sanderling_attn`, ``place-top``
     - edf7045
     - placement, ideal clocks
     - -216.9
     - -
     - -0.9
     - -
     - -
     - -
   * - :doc:`top-cts`
     - `sanderling_attn`, ``cts-top``
     - edf7045
     - clock tree and repair
     - -30.0
     - -
     - +6.1
     - -
     - -
     - -
   * - :doc:`top-grt`
     - `sanderling_attn`, ``grt-top``
     - edf7045
     - global route
     - -26.4
     - -
     - +7.9
     - 0
     - -
     - -
   * - :doc:`top-route`
     - `sanderling_attn`, ``route-top``
     - edf7045
     - detailed route, extracted
     - 0 (lockup latches borrow)
     - 0
     - +7.4
     - 0
     - 0
     - -
   * - :doc:`top-signoff`
     - `sanderling_attn`, whole sign-off
     - edf7045
     - first run, stopped in DRC: structure, gatesim, equiv, lvs and ir failed
     - 0 (slack check passed)
     - 0
     - +7.5 (slack check of the layout before)
     - 0
     - not run
     - -
   * - :doc:`top-signoff`
     - `sanderling_attn`, whole sign-off
     - 3fe993b
     - every check but ir (VDD 2.72%, VSS 2.84%)
     - 0 (lockup latches borrow)
     - 0
     - +5.0
     - 0
     - 0
     - 8,070.8
   * - :doc:`checks-flat-timing`
     - both levels, ``flat-timing-routed``
     - 3fe993b
     - flat timing of the routed levels
     - 0 (top-tile +53.9)
     - 0
     - +6.5 (top-tile +34.0)
     - -
     - -
     - -
   * - :doc:`cells-account`
     - both levels, ``account``
     - 1a98436 (read the layouts of 3fe993b and 4ed1120)
     - cell account by stage, step and path class
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`top-cells`
     - `sanderling_attn`, ``views-top gds-top``
     - ac49981
     - routed, extracted: 36,355 cells
     - 0 (worst +6.0)
     - 0
     - +8.3
     - 0
     - 0
     - -
   * - :doc:`top-ir`
     - `sanderling_attn`, ``ir-map-top`` on grid copies
     - 2d2ebc0
     - the flow's drop analysis: VDD 1.82%, VSS 1.93%
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`tile-hold`
     - `attn_tile`, ``route-tile views-tile``
     - 8982540
     - routed, 26,507 cells, 573 hold cells
     - 0 (worst +32.8)
     - 0
     - +8.1
     - 0 edges short of tracks
     - 0
     - 4,858.6
   * - :doc:`tile-signoff`
     - `attn_tile`, whole sign-off with --record
     - 8982540
     - SIGNOFF PASS, rebuilt tile
     - 0 (worst +39.8)
     - 0
     - +7.7
     - -
     - 0
     - 4,858.6
   * - :doc:`power-workload`
     - both levels, ``power-workload``
     - f4554c1
     - TT power from the workload: 267.2 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`top-signoff`
     - `sanderling_attn`, whole sign-off with --record (fourth run)
     - 091d4b4
     - SIGNOFF PASS
     - 0 (worst +29.9)
     - 0
     - +7.3
     - 0
     - 0
     - 5,960
   * - :doc:`release-1.0`
     - both levels, ``make signoff`` from a clean checkout
     - d9f7fc0
     - SIGNOFF PASS at both levels
     - tile +39.8, top +29.9
     - 0
     - tile +7.7, top +7.3
     - -
     - 0
     - -
   * - :doc:`tile-budgets`
     - `attn_tile`, ``route-tile views-tile`` on new port budgets
     - 3f414ee
     - routed, 26,769 cells, 683 hold cells
     - 0 (worst +35.6)
     - 0
     - +8.8
     - -
     - 0
     - 4,917.4 with taps
   * - :doc:`model-hold`
     - `sanderling_attn`, views of the release 1.0 layout
     - c1a9bf5
     - SS model within 0.3 ps of flat timing in hold
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`top-eco`
     - `sanderling_attn`, ``handoff`` with the new ECO stage
     - 6a0c25a
     - routed and repaired, 36,432 cells
     - 0 (worst +36.8)
     - 0
     - +7.2
     - -
     - 0
     - -
   * - :doc:`release-1.1`
     - both levels, ``make signoff`` from a clean checkout, then --release
     - a94a38a (--release at 38957df)
     - SIGNOFF PASS at both levels, every own script passing
     - tile +28.9, top +26.8
     - 0
     - tile +8.5, top +8.1
     - -
     - 0
     - tile 4,883.6, top 6,040.9
   * - :doc:`top-repeaters`
     - `sanderling_attn`, twelve tries of the planned repeaters, the last with ``handoff`` and a whole sign-off with --record
     - 8f68e55
     - SIGNOFF PASS, 28,136 cells, 6,409 repeaters and 432 repair buffers beyond them
     - 0 (worst +19.4)
     - 0
     - +9.4
     - 646 (estimate)
     - 0
     - 4,388.6
   * - :doc:`release-1.2`
     - both levels, ``make signoff`` from a clean checkout, then --release
     - a06bf77
     - SIGNOFF PASS at both levels, every own script passing
     - tile +28.9, top +19.4
     - 0
     - tile +8.5, top +9.4
     - -
     - 0
     - tile 4,883.6, top 4,388.6
   * - :doc:`top-crosstalk`
     - both levels, ten tries of the crosstalk cures with ``handoff`` and ``bus-crosstalk-all``, the last with a whole sign-off of each level with --record
     - 4fe47b6
     - SIGNOFF PASS at both levels; the router's estimate of crosstalk at -24.7 ps setup on the top (81 ends), met on the tile and for hold
     - tile +18.2, top +35.8
     - 0
     - tile +12.1, top +10.6
     - -
     - 0
     - tile 5,035.5, top 4,360.3
   * - :doc:`release-1.3`
     - both levels, ``make signoff`` from a clean checkout, then --release
     - ce937f4
     - SIGNOFF PASS at both levels, every own script passing
     - tile +18.2, top +35.8
     - 0
     - tile +12.1, top +10.6
     - -
     - 0
     - tile 5,035.5, top 4,360.3
   * - :doc:`release-1.3`, section "Sign-off 1.6d"
     - both levels, ``make signoff`` from an empty build with sign-off 1.6d, then --release
     - bb6cc83
     - SIGNOFF PASS at both levels, records equal, every own script passing
     - tile +18.2, top +35.8
     - 0
     - tile +12.1, top +10.6
     - -
     - 0
     - tile 5,035.5, top 4,360.3
   * - :doc:`checks-spares`
     - both levels, ``check-spares``
     - fe76d2b
     - spare cells of the routed levels: FAIL, tile 17 spares in lane column 6, top 161 spares abutting repeaters
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`eco-rehearsal`
     - both levels, ``eco-tile eco-top``, the tile's whole rehearsal sign-off, the top's frozen, equiv and slack
     - cb896fe with the ECO stage
     - metal-only ECO, 0 cells changed, 7 and 4 nets rerouted, tile rehearsal SIGNOFF FAIL on record alone
     - tile +15.5, top +73.0
     - 0
     - tile +11.6, top +10.3
     - -
     - 0
     - tile 5,020.1
   * - :doc:`checks-spares`, section "Placement fixed"
     - both levels, ``check-spares``
     - bef132c
     - spare cells of the routed levels: PASS, worst reach 20.5 and 21.1 um of 24
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`spare-cells`
     - both levels, ``handoff``, whole sign-off of each level with --record
     - bef132c
     - SIGNOFF PASS at both levels; tile unload budget in the top's timing 584.2 of 550 ps and -9.4 ps early
     - tile +18.2, top +74.6
     - 0
     - tile +11.6, top +10.3
     - -
     - 0
     - tile 5,020.1
   * - :doc:`top-crosstalk`, section "Try 11"
     - `sanderling_attn`, ``handoff`` and ``bus-crosstalk-all``, the top's tree at 50 ps and hold repair before routing kept off the tiles' outputs
     - fe76d2b with the try's changes
     - ECO on the routed top; the estimate at -34.0 ps setup (211 ends), the ``ul_`` budget at 568.3 of 550 ps; not taken
     - +32.1
     - 0
     - +10.9
     - -
     - 0
     - 4,541.5
   * - :doc:`spare-cells`, section "Spare flops hung on the top's tree"
     - both levels and both rehearsals, whole sign-off with --record
     - fda0fe6
     - SIGNOFF PASS at both levels and both rehearsals; tile budgets in the top's timing met
     - tile +18.2, top +78.9
     - 0
     - tile +11.6, top +10.3
     - -
     - 0
     - tile 5,020.1, top 4,549.7
   * - :doc:`release-1.4`
     - both levels and both rehearsals, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, the top's rehearsal and the own checks by their targets
     - 4d7c947
     - SIGNOFF PASS at both levels with --release and at both rehearsals, every own script passing
     - tile +18.2, top +78.9
     - 0
     - tile +11.6, top +10.3
     - -
     - 0
     - tile 5,020.1, top 4,549.7
   * - :doc:`eco-pass-error`
     - top, ``eco-top signoff-eco-top`` on the working build, the tile's rehearsal by ``signoff-rehearsal-tile``
     - 891e601
     - metal-only ECO of function, 21 spares, 33 nets rerouted and 0 beyond; SIGNOFF PASS on every check but record, which then got its row
     - top +78.4 (tile rehearsal +18.2)
     - 0
     - top +10.3 (tile rehearsal +11.6)
     - -
     - 0
     - top 4,549.7
   * - :doc:`release-1.5`
     - both levels, the tile's rehearsal and the top's ECO, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, the two top runs and the own checks by their targets
     - 865807c
     - SIGNOFF PASS on the tile, its rehearsal, the top and the ECO'd top, every own script passing
     - tile +18.2, top +78.9, ECO'd top +78.4
     - 0
     - tile +11.6, top +10.3, ECO'd top +10.3
     - -
     - 0
     - tile 5,020.1, top 4,549.7
   * - :doc:`release-1.5` (one command)
     - both levels, the tile's rehearsal and the top's ECO, ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` from a clean checkout, in one command (status 0, 1 hour 43 minutes)
     - ba96707
     - SIGNOFF PASS on the tile, its rehearsal, the top and the ECO'd top, every own script passing; DEFs, netlists and own reports the same files as the run of 865807c
     - tile +18.2, top +78.9, ECO'd top +78.4
     - 0
     - tile +11.6, top +10.3, ECO'd top +10.3
     - -
     - 0
     - tile 5,020.1, top 4,549.7
   * - :doc:`bench-unload`, section "Release runs"
     - both levels, the tile's rehearsal and the top's ECO, ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` from a clean checkout, in one command (status 0, 1 hour 37 minutes), the two top runs one after the other
     - 4e717a0
     - SIGNOFF PASS on the tile, its rehearsal, the top and the ECO'd top, every own script passing
     - tile +18.2, top +78.9, ECO'd top +78.4
     - 0
     - tile +11.6, top +10.3, ECO'd top +10.3
     - -
     - 0
     - tile 5,020.1, top 4,549.7

Records of the project's own checks: :doc:`r02-tile-constraint-check`,
:doc:`checks-scan`, :doc:`checks-reset`, :doc:`checks-slvt`,
:doc:`checks-flat-timing`, :doc:`checks-views`,
:doc:`checks-views-timing`, :doc:`checks-spares`, :doc:`bench-reset`,
:doc:`bench-mutants`, :doc:`bench-unload` and :doc:`bus-crosstalk`.
