BUILD ?= build

.PHONY: all
all: lint

include tools/tools.mk
include tools/equiv.mk
-include model/model.mk
-include tb/bench.mk
-include tb/engine.mk
-include tests/unload.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/power.mk
-include checks/views.mk
-include checks/checks.mk
-include checks/timing.mk
-include checks/account.mk
-include checks/spares.mk
-include checks/crosstalk.mk
-include eco/pass_error.mk
-include eco/eco.mk
-include eco/source.mk
-include eco/checks.mk
-include eco/reset_reach.mk

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl --top-module sanderling_attn rtl/*.v tb/cells/*.v

# continuous integration
SIGNOFF_OUT = $(BUILD)/signoff-ci

# The parts run side by side, four at a time, to keep within the time that
# continuous integration allows. The lock is compared by every sign-off run.
CI_JOBS ?= 4

.PHONY: ci ci-parts ci-bench ci-tests ci-mutants ci-flow ci-early ci-checks
ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-parts

ci-parts: ci-bench ci-tests ci-mutants ci-flow ci-early ci-checks

ci-bench:
	signoff run signoff/attn_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/attn_tile.bench
	signoff run signoff/sanderling_attn.toml --only lock,design,bench --out $(SIGNOFF_OUT)/sanderling_attn.bench
	$(MAKE) eco-source
	signoff run signoff/sanderling_attn.eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/sanderling_attn.eco.bench
	$(MAKE) unload-bench-eco

# the project's own runs: the engine at 12 and 14 tiles, and the unload
# timing bench at 16, 12 and 14 (sign-off's bench check runs the engine bench
# alone; its coverage and mutation checks run both). ci-bench runs the unload
# bench on release 1.5's patched sources, once it has made them.
ci-tests: engine-tiles unload-bench unload-tiles

ci-mutants:
	signoff run signoff/attn_tile.toml --only mutants --out $(SIGNOFF_OUT)/attn_tile.mutants
	signoff run signoff/sanderling_attn.toml --only mutants --out $(SIGNOFF_OUT)/sanderling_attn.mutants

ci-flow: place-tile check-tile-constraints equiv-tile

ci-early: early-tile early-top

ci-checks: check-tile-floorplan check-top-floorplan scan-tile reset-tile reset-top

# the tile's floorplan and scan targets
check-tile-floorplan: $(BUILD)/attn_tile/place.odb
	DATABASE=$(BUILD)/attn_tile/scan.odb CHECK_UTILIZATION=1 UTILIZATION_TARGET=60 CHECK_CHAINS=0 CHAINS=4 \
	    $(call pnr_run,checks/tile_floorplan.tcl,$(BUILD)/attn_tile/check_scan.log) || { cat $(BUILD)/attn_tile/check_scan.log; exit 1; }
	DATABASE=$(BUILD)/attn_tile/place.odb CHECK_UTILIZATION=0 UTILIZATION_TARGET=60 CHECK_CHAINS=1 CHAINS=4 \
	    $(call pnr_run,checks/tile_floorplan.tcl,$(BUILD)/attn_tile/check_place.log) || { cat $(BUILD)/attn_tile/check_place.log; exit 1; }
	grep -h "utilization\|chain\|check" $(BUILD)/attn_tile/check_scan.log $(BUILD)/attn_tile/check_place.log
	grep -q "set_routing_layers -signal M2-M5" flow/tile/cts.tcl || { echo "tile routing layers are not M2 to M5"; exit 1; }

# the placed tile's constraints and supplies
check-tile-constraints: $(BUILD)/attn_tile/place.odb
	DATABASE=$(BUILD)/attn_tile/place.odb SDC=constraints/attn_tile.func.sdc \
	    $(call pnr_run,checks/tile_constraints.tcl,$(BUILD)/attn_tile/check_constraints.log) \
	    || { grep MISS $(BUILD)/attn_tile/check_constraints.log | head -30; tail -3 $(BUILD)/attn_tile/check_constraints.log; exit 1; }
	grep -h "endpoints\|supply pins\|check:" $(BUILD)/attn_tile/check_constraints.log

# hand-off views for chip integration, both levels
HANDOFF = $(BUILD)/handoff

.PHONY: handoff signoff signoff-checks
handoff: route-tile views-tile gds-top final-top views-top $(TILE_DIR)/final/attn_tile_spares.tsv $(TOP_DIR)/sanderling_attn_spares.tsv
	@mkdir -p $(HANDOFF)
	cp $(TILE_DIR)/final/attn_tile.gds $(TILE_DIR)/final/attn_tile.v $(TILE_DIR)/final/attn_tile_ss.spef \
	    $(TILE_DIR)/final/attn_tile_ff.spef $(TILE_DIR)/views/attn_tile.lef $(TILE_DIR)/views/attn_tile_ss.lib \
	    $(TILE_DIR)/views/attn_tile_tt.lib $(TILE_DIR)/views/attn_tile_ff.lib $(HANDOFF)/
	cp $(TOP_DIR)/final.gds $(HANDOFF)/sanderling_attn.gds
	cp $(TOP_DIR)/route.v $(HANDOFF)/sanderling_attn.v
	cp $(TOP_DIR)/route.spef $(HANDOFF)/sanderling_attn.spef
	cp $(TOP_DIR)/views/sanderling_attn.lef $(TOP_DIR)/views/sanderling_attn_ss.lib \
	    $(TOP_DIR)/views/sanderling_attn_tt.lib $(TOP_DIR)/views/sanderling_attn_ff.lib $(HANDOFF)/
	cp $(TILE_DIR)/final/attn_tile_spares.tsv $(TOP_DIR)/sanderling_attn_spares.tsv $(HANDOFF)/
	cp constraints/*.sdc flow/tile/columns.tcl $(HANDOFF)/
	ls -l $(HANDOFF)

# Sign-off of both levels from their sources, the project's own checks of
# what sign-off does not judge, and the rehearsal of a metal-only fix at both
# levels with its own checks. The tile's rehearsal runs beside its own
# sign-off; the top's runs come after the tile's, whose run the top's levels
# check reads, and one after the other. SIGNOFF_FLAGS=--release
# applies the release bars to both levels' own runs; a rehearsal is no
# release.
SIGNOFF_FLAGS ?=

.PHONY: signoff-tile signoff-top
signoff-tile:
	$(SIGNOFF) run signoff/attn_tile.toml --out $(BUILD)/signoff/attn_tile $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/sanderling_attn.toml --out $(BUILD)/signoff/sanderling_attn $(SIGNOFF_FLAGS)

# Release 1.5's hand-off: the base tile's views and release 1.4's files,
# with the top's replaced by the ECO'd top's and its spare table marked
HANDOFF_ECO ?= $(BUILD)/handoff-eco

handoff-eco: eco-views-top $(ECO_TOP_DIR)/sanderling_attn_spares.tsv
	test -d $(HANDOFF) || { echo "make handoff first"; exit 1; }
	rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)
	cp $(HANDOFF)/* $(HANDOFF_ECO)/
	cp $(ECO_TOP_DIR)/sanderling_attn.gds $(ECO_TOP_DIR)/sanderling_attn.v $(ECO_TOP_DIR)/sanderling_attn.spef \
	    $(ECO_TOP_DIR)/sanderling_attn_spares.tsv $(HANDOFF_ECO)/
	cp $(ECO_FUNCTION_CHECKS)/top/views/sanderling_attn.lef $(ECO_FUNCTION_CHECKS)/top/views/sanderling_attn_ss.lib \
	    $(ECO_FUNCTION_CHECKS)/top/views/sanderling_attn_tt.lib $(ECO_FUNCTION_CHECKS)/top/views/sanderling_attn_ff.lib $(HANDOFF_ECO)/
	ls -l $(HANDOFF_ECO)

# The two top sign-off runs go one after the other: side by side they ran
# out of the machine's 47 GB and the ECO'd top's run was killed (run record
# bench-unload). The own checks start once both have ended, the base levels'
# beside the ECO's and the tile rehearsal's, in one make so that each shared
# input is looked at once.
signoff: handoff
	$(MAKE) eco-tile eco-top eco-synth $(ECO_TILE_DIR)/attn_tile_spares.tsv $(ECO_TOP_DIR)/sanderling_attn_spares.tsv
	$(MAKE) -j2 signoff-tile signoff-rehearsal-tile
	$(MAKE) signoff-top
	$(MAKE) signoff-eco-top
	$(MAKE) -k -j3 signoff-checks eco-checks rehearsal-checks handoff-eco CHECKS_TILE_STAGE=final \
	    SLVT_TOP_DATABASE=$(TOP_DIR)/route.odb SCAN_TOP_NETLIST=$(TOP_DIR)/route.v

signoff-checks: check-tile-floorplan check-tile-constraints check-top-floorplan scan-tile scan-shift-top reset-tile reset-top \
                check-slvt flat-timing-routed check-views-timing check-ir-sum check-views
