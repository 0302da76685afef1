Design review
=============

The plan of the engine was reviewed before any design work by reviewers who
had no part in it and who worked from the requirements and the plan alone. They
worked concrete cases through it and reported only faults that they could show.
Each finding is kept below with its failing case, its severity, the fix now in
the design and the test or run that covers it. DR-1 to DR-12 come from that
review, DR-13 and DR-14 from a second review, and DR-15 was found while the
Interface chapter was written. DR-16 to DR-19 come from a review of the
repeater plan's work order against the budgets, and DR-20 to DR-24 from a
review of the crosstalk work order against the budgets and the mode changes,
DR-25 to DR-28 from a review of the spare-cell work order against the
budgets and the mode changes, and DR-29 and DR-30 from a review of the
release 1.5 work order (the pass error flag) against the limits, the errors,
the mode changes and the budgets.
The bench runs named below pass on the RTL as committed with the benches.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix in the design
     - covered by
   * - DR-1
     - serious
     - With a single set of value scales, the scales of group g, carried by
       key block 2g, reached the tile through the value delay together with
       value block 2g - 1 of group g - 1. In a 4,096-token pass 127 of the 256
       value blocks were then scaled by a wrong power of two. The scales cannot
       travel with the values instead, because quarter 0 of the sideband has
       about 46 free bits for 16 scales of 5 bits.
     - Each tile has a pending and an active set of 64 value scales. The
       pending set is loaded from key block 2g, one block ahead, and is copied
       to the active set at the first value of group g, which the top flags
       through the value delay.
     - Tile bench run `+test=scales` and engine bench run `+test=scales`,
       passes of 33, 48 and 4,096 tokens with a different scale in every
       group. Both pass.
   * - DR-2
     - serious
     - The QLOAD of pass p + 1 reaches tile 0 two cycles after the last key
       beat of pass p, before that key's score is scaled. The last key of every
       back-to-back pass was scaled with the next pass's query scale, and a
       wrong score there can move the block maximum. A single key-scale
       register failed in the same way for adjacent keys.
     - The product of the query and key scales is formed at the key's quarter
       0 and travels with the dot product. No query bit is read later than the
       cycle after its key beat enters the tile. The query index and head of a
       result come from the top's unload sequencer.
     - Tile bench run `+test=query_scale` and engine bench run
       `+test=query_scale`: back-to-back passes in which tile 0's query scale
       changes by 2^8, the last key holds the block maximum, and adjacent keys
       have different scales. The tile run also rewrites the query scale
       between the quarters of every key, which must leave each score on the
       scale of its quarter 0. Both pass.
   * - DR-3
     - serious
     - With a return stage halfway along each side only, a far tile's round
       trip was two cycles longer than a near tile's. Reading a far tile and
       then a near one ORed two pairs of beats together, so a pass gave 270
       beats instead of 272 and `res_last` moved.
     - Near tiles get an equal stage at the centre in both directions, so
       every tile has the same round trip R. The output FIFO holds at least R
       entries and the reads are issued against credits.
     - Engine bench runs `+test=directed` (`res_ready` always high),
       `+test=random` and `+test=heads` (random and stopped sinks), which check
       all 272 beats of every pass in tile order against the model. All pass.
   * - DR-4
     - serious
     - The QLOAD section was 4 x `TILES` beats. At fewer than 16 tiles the
       last value block of the previous pass (64 beats) had too few beats to
       ride on, and an odd tile count gave 7.5 tiles a side.
     - The QLOAD section is always 64 beats, and slots at or above `TILES` are
       accepted and discarded. `TILES` takes only the values 12, 14 and 16.
     - ``make engine-tiles``: nine engine bench runs each at `TILES` = 12 and
       14, outside sign-off because sign-off's bench takes no parameter
       override. All pass.
   * - DR-5
     - serious
     - If the top clocked its registers at the tile's clock pin, every
       top-to-tile path (about 270 bits at each of 16 tiles) would miss hold at
       FF by about the tile's insertion delay, about 120 ps, which would take
       on the order of 17,000 hold buffers in the channels. A further claim
       that the west `seq_` ports miss their budget assumed that budgets count
       from the clock pin. They count from the mean register arrival, so that
       part does not stand, but the 47 ps limit on port register skew does.
     - The tile's insertion delay is read from its Liberty view and stated in
       the Interface chapter. The top's tree clocks its registers that much
       later than the tile's clock pin. Port registers lie within 47 ps of the
       mean arrival, and the `seq_` outputs are registered in the west strip.
     - Flat timing of the rebuilt levels (``make flat-timing-routed``, run
       record checks-flat-timing), with both clock trees and every net of
       both levels annotated: at FF, hold from the top into the tiles
       +41.6 ps and from the tiles into the top +41.4 ps; at SS, setup
       +133.8 ps and +197.4 ps, with 2,270 hold buffers in the top and 573 in
       each tile. Sign-off's clock checks on `sanderling_attn` pass (run
       record top-signoff).
   * - DR-6
     - minor
     - With one running-maximum register, D had to lie within about one cycle
       below and two cycles above the tile's latency L. A larger D gave tokens
       12 to 15 of every block the next block's maximum, and clearing the
       maximum at a pass's first key beat corrupted the last probabilities of
       the pass before.
     - The value side has its own maximum and shift registers, loaded at the
       first value of each block.
     - Tile bench run `+test=maximum`, with a maximum that rises from block to
       block and across the pass boundary. It passes.
   * - DR-7
     - minor
     - Value-side flags travelled with the key beat, undelayed, so the result
       bank captured D cycles early and the last two or three tokens of every
       pass were lost. A delay that advanced per beat would hold the tail's
       last values forever once the source stopped, and a probability counter
       would drift under stalls.
     - The value-side flags pass through a free-running delay of D cycles, and
       an early tap of it starts each probability.
     - Engine bench run `+test=gaps`, with source gaps at every beat position
       and the end of a series with no further beats, expecting `seq_done` and
       every result beat. It passes.
   * - DR-8
     - minor
     - The reset pipeline reached the centre two stages before the east tiles,
       so `kv_ready` could rise while tiles were still in reset.
     - Every region gets the same reset depth. The Interface chapter gives the
       minimum reset length.
     - Engine bench run `+test=reset`: its first reset is one cycle long, the
       minimum, and later one-cycle resets come alone in mid-traffic (during
       the unload, with the sink stopped and results queued, in the tail, and
       in each of the 32 cycles from a pass's last value beat to its first
       result beat), with a beat offered in the first cycle with `kv_ready`
       high. Tile bench runs `+test=reset` (two seeds): the first reset is one
       cycle long, later ones come in mid-traffic and during unload reads, with
       a read presented while the tile is in reset, and a QLOAD beat for the
       tile in the first cycle after reset. All pass. From random start states
       both reset runs pass on the RTL in ``make engine-random-start`` and
       ``make tile-random-start`` (three seeds each). Sign-off's gate-level
       check repeats every run from three random starts and from all ones, and
       has not yet been run on these versions of the reset runs.
   * - DR-9
     - minor
     - Registers with a synchronous reset inside a clock-gated group (the FIFO
       pointers) were never clocked during reset, so `res_valid` stayed
       unknown.
     - Every clock gate whose group holds flops with a reset has the local
       reset in its enable. `res_last` comes from a flop with a reset.
     - Four-state reset simulation (``make reset-top`` and ``make
       reset-tile``, run record checks-reset): no control output of the top is
       unknown after a one-cycle reset, with the tiles as RTL and as placed and
       routed netlists, and `ul_data` of the tile is known and 0 although its
       inputs stay unknown until its flops clear. Both pass, and each fails on
       a copy of the RTL without a reset that it depends on.
   * - DR-10
     - minor
     - `pass_cycles` had no definition. Measured over a short run with fill
       and drain, a lone pass is 16,513 beats plus about 290 cycles of drain.
     - `pass_cycles` is the interval between the accepted CONFIG beats of the
       second and third 4,096-token passes of a series, with the source always
       valid and the sink always ready.
     - Engine bench run `+test=workload`, which prints `FIGURE pass_cycles
       16449` against the goal `bench_pass_cycles` of at most 16,500.
   * - DR-11
     - minor
     - The factor log2(e)/8 of the log2-domain score had no stated home.
     - The software folds it into the query scale, as the Interface chapter
       states.
     - Reference model and both benches use the same convention. Engine bench
       run `+test=vectors` replays the model's cases and passes.
   * - DR-12
     - note
     - Scan flops alone take about 60% of a 68 um by 100 um tile at 60%
       utilization, so the outline is likely nearer 71 um by 106 um.
     - The first synthesis sets the outline, and the plan's estimate is now
       about 70 um by 105 um.
     - Placement run R1: outline 73.602 x 105.300 um at 60% starting
       utilization.
   * - DR-13
     - serious
     - With passes of one block and a stalled sink, pass p is still being
       unloaded when the CONFIG of pass p + 2 is decoded. The decoder keeps
       only the current and the previous configuration while three passes are
       live, so the results of pass p carried the head of pass p + 2.
     - The unload sequencer copies the head when the banks of a pass are
       captured and holds it until the pass's last result beat has been read.
     - Engine bench run `+test=heads`: one-block passes with a different head
       in each and a stopped sink. It passes.
   * - DR-14
     - serious
     - `seq_enable` and `seq_done` had no defined meaning. With the usual
       handshake the NPU sequencer waits for `seq_done` of pass p before it
       enables the next pass. The last value block of pass p rides on the
       QLOAD beats of pass p + 1, so an engine that waited for `seq_enable`
       before pass p + 1 and a sequencer that waited for `seq_done` of pass p
       both waited forever.
     - `seq_enable` is sampled only when no series is open, and a series that
       has started runs through its TAIL. `seq_done` is one pulse per pass,
       after the pass's last result beat is accepted by the sink.
     - Engine bench run `+test=enable`: `seq_enable` held low at the start and
       lowered in mid-series, and a sequencer that waits for `seq_done` of
       each pass. It passes.
   * - DR-15
     - minor
     - The plan gave D only a lower bound. The pending value scales bound it
       from above: the scales of group g + 1 start to load 64 beats after the
       key beat that carries the first value of group g, so a value delay of
       more than 64 cycles would swap in a half-loaded set.
     - D = 15 lies between the lower bound of the key-side maximum and the
       upper bound of 64, as the Interface chapter derives in section "Top
       pipeline". The score buffer is rewritten entry by entry two blocks
       later and gives no tighter bound.
     - Tile and engine bench runs `+test=scales`, with gap-free key blocks and
       different scales in every group. Both pass.

   * - DR-16
     - serious
     - Repeater chains into or out of a tile were checked only against the
       937.5 ps period. A chain 50 ps slower passes that and breaks the tile's
       signed-off port budgets (650, 550, 700 and 600 ps, of which release
       1.1 uses 600.1, 476.4, 650.7 and 563.1 ps).
     - Each class that starts or ends at a tile pin is held to the tile's
       budget, with the stage registers' late clock, 30 ps of uncertainty and
       5% derate (Floorplan chapter, section Repeaters). The tile is not
       reopened.
     - Tile budget cross-check on the routed top with repeaters (run record
       release-1.2).
   * - DR-17
     - serious
     - Repeaters in the channels add current at the top's worst drop spot
       (north edge, x = 595.7 um), which had 0.11% of the top's 2.6% share
       left.
     - The rise of the drop from 2.14% to 2.49% is traced first (run record
       top-ir), and each channel's repeater power is compared with the power
       that release 1.1 drew there before the sites are fixed (run record
       top-repeaters).
     - The flow's drop analysis and sign-off's ir check on the routed top with
       repeaters (run record release-1.2).
   * - DR-18
     - serious
     - The same site rule was tried once and gave 16,788 violations in the
       router's estimate and 6,069 hold buffers at the clock tree against
       3,435.
     - The plan says what differs, and the stage is judged at global route on
       the router's estimate and the hold buffers against release 1.1.
     - Global-route figures of eleven tries (run record top-repeaters).
   * - DR-19
     - serious
     - The record check holds figures within 2% of runs/signoff.csv, so a
       release run on the moved top fails before the record is renewed.
     - The record is renewed with ``--record`` on the working build and
       committed before the release run.
     - Release run (run record release-1.2).
   * - DR-20
     - serious
     - The tile budget cross-check times without the router's estimate of
       crosstalk, which put 16 `ul_data` ends below 0 and added 188 ps to the
       scan input's first hop while the unload group used 548.1 of 550 ps and
       scan in 675.9 of 700 ps. Both levels could meet the estimate while the
       top's share of a tile port group is over budget.
     - The top's share of every tile port group is read with the estimate in
       the top's own timing and held to 650, 550, 700 and 600 ps at SS.
     - ``make bus-crosstalk-all`` on the routed top (run record
       top-crosstalk, layout of 4fe47b6). Not met: with the estimate the top
       takes 699.1, 712.2, 724.3 and 668.1 ps, without it 525.8, 529.8,
       603.3 and 587.6 ps in its own timing (flat timing without it: 528.6,
       527.0, 605.9 and 583.9 ps). Pending item crosstalk.
   * - DR-21
     - serious
     - The shift constraints hold `scan_en` at 1, so the gated registers and
       the `scan_en` paths go untimed, and the estimate was read on the func
       constraints only and found no bus net in the tile. A shift target could
       read as met on paths never timed.
     - Every reading in shift lifts the case analysis on `scan_en` as flat
       timing does and reports the endpoints timed, and the tile is read on
       all its paths.
     - ``make bus-crosstalk-all``, four readings with their endpoint counts
       (run records bus-crosstalk and top-crosstalk). Hold in shift with the
       estimate: top +6.8 ps at FF (25,286 ends timed), tile +9.2 ps (24,026).
   * - DR-22
     - serious
     - Over tiles 7 and 8 about 1,030 bus bits meet about 1,525 M6 tracks left
       by the straps. A shield or empty track beside each return and merge
       bit needs at least 512, and the router draws no shields.
     - The track budget is measured and spacing and shields are weighed
       against it (Floorplan chapter, section Crosstalk).
     - ``make track-budget``: over tile 7, 1,015 bits on 1,029 of 1,512
       tracks, 477 free, of which one track beside each merge and return bit
       takes 378. None is drawn, since the estimate cannot see them (run
       record top-crosstalk).
   * - DR-23
     - serious
     - The work order applied the neighbours' windows to both edges. By the
       router's help early edges go by the share of wire, the input's slew
       and the gate only, so spacing, shields and bit order cannot move the
       hold reading, which takes 9.4 ps at FF on the bus paths while the ECO
       repairs hold to 10 ps without it.
     - The router's description is quoted and tools/README.rst corrected, and
       each class has its setup cure and its hold cure (Floorplan chapter,
       section Crosstalk). Hold is repaired under the estimate.
     - Hold with the estimate before and after: top +4.1 to +6.8 ps at FF,
       tile -13.0 to +9.2 ps (run record top-crosstalk).
   * - DR-24
     - serious
     - Source and return buses share the same one-pitch segments, and over
       tiles 5, 6, 9 and 10 their windows both lie between 135 and 266 ps, so
       interleaving them would not keep switching neighbours apart.
     - Interleaving is not used. The estimate counts the windows of the whole
       die rather than the nets one track away, so no bit order moves it.
     - ``make xtalk-term``: the worst path's 38 coupled nets held still
       changed nothing, every other launch held still took 176.7 of 188.3 ps
       (run record top-crosstalk).
   * - DR-25
     - serious
     - A rehearsal whose spare query matches nothing touches no net, and
       passes the frozen check, equivalence, timing and the decks with
       nothing changed, so it proves nothing.
     - The rehearsal's frozen table has goals on its figures: no cell added,
       removed or moved, and at least as many nets rerouted as the patch
       touches. The ECO stage fails on any name that it cannot find, and its
       report lists the spares used and every net rerouted beyond the patch.
     - Rehearsal sign-off of both levels: the tile 7 nets rerouted of at
       least 4, the top 4 of 4, no cell added, removed or moved (run record
       eco-rehearsal).
   * - DR-26
     - serious
     - The tile's routed database comes before its ECO and final stages,
       which added hold buffers, so a rehearsal started there would lack
       cells of the signed-off base and yet report nothing changed.
     - Each level's ECO starts from the database that its sign-off judges
       (the tile's final database, the top's after its ECO), and the frozen
       table's start names the DEF of that same sign-off.
     - Frozen check at both levels: 0 changes of base layers, placement,
       pins, pin order, outline, ports and logic (run record eco-rehearsal).
   * - DR-27
     - serious
     - The scan flush counted flops by the SDFH name prefix, so spare flops
       of another kind, or a flop left off every chain, would pass it.
     - The spare flops are scan flops stitched into the chains before they
       are cut, and the flush counts flip-flops by their Liberty function,
       every sequential cell of the netlist.
     - Scan flush on the base and on the rehearsal; a tile with one plain
       flop on no chain fails it (run record checks-scan).
   * - DR-28
     - serious
     - Equivalence holds `scan_en` at 0 and does not compare `scan_out`, so a
       splice through one inverter on a scan hop would invert a chain and
       pass equivalence, timing and a frozen check without `logic`.
     - The rehearsal's frozen table keeps `logic`, and the project's own
       checks (scan flush, lane-column report, flat timing and drop sums)
       run on the rehearsal's databases.
     - Rehearsal's frozen check and ``make rehearsal-checks`` (run records
       eco-rehearsal and release-1.4).
   * - DR-29
     - serious
     - The engine bench reads the cases under tests/cases, and the
       decode_errors case holds mislabelled QLOAD beats inside passes, so
       its result file changes with the flag. A patched bench that read the
       released file would fail on the fixed design, and one that rewrote it
       would change the released tests.
     - The patched bench reads the cases from the tree that holds it. make
       copies the sources under the build folder, applies the patches, and
       regenerates the cases there from the patched model. The ECO's design
       description names that copy as the bench's data, and tests/cases stays
       as released.
     - Patched bench on the patched RTL (12 runs pass) and on release 1.4's
       RTL (5 runs fail on the flag alone), sign-off of the ECO (run record
       eco-pass-error).
   * - DR-30
     - serious
     - The ECO stage destroyed the whole wire of every touched net and ran
       the detailed router over the whole database, which also moved
       neighbours and clock trunks, so any layer could change and a metal fix
       could not name its masks.
     - The stage routes the touched nets alone, in a scratch session in
       which every other net is special wiring, and splices their wiring into
       the patched database. The plan names the fix's layers (floorplan
       chapter, section Spare cells), and the frozen table holds every other
       metal and via layer.
     - Frozen check of the ECO's sign-off with its held layers, and the
       stage's list of nets rerouted beyond the patch (run record
       eco-pass-error).

The reviewers also recomputed and found sound the beat split, the block and
pass lengths, the dot-product widths, the reuse of the score buffer, the
four-cycle accumulator loop, the range of the row sum, the capture of the
result bank against the next pass, 272 unload beats against a 16,449-cycle
pass, pin capacity on every edge, the M6 tracks over the tiles, the broadcast
wire delay per stage, IR drop at the planned strap pitch and the SLVT cap.
