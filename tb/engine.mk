ENGINE_BUILD ?= $(if $(RESET_REMOVE),$(REMOVED_RTL)/enginebench,$(BUILD)/enginebench)
ENGINE_JOBS ?= 4
ENGINE_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.v))) tb/cells/ICGx1_ASAP7_75t_R.v tb/attn_ref_pkg.sv tb/engine_tb.sv
ENGINE_FLAGS = --binary --timing -j $(ENGINE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb

# runs of the full-size engine; sign-off runs the same list from the design file
ENGINE_RUNS = test=directed test=random,seed=1 test=random,seed=2 test=scales test=query_scale \
    test=gaps test=reset test=errors test=heads test=enable test=workload test=vectors

# runs at the plan's other tile counts stay outside sign-off, because its bench
# takes no parameter override. The cases are written for 16 tiles, so the
# vectors run is left out.
ENGINE_TILE_RUNS = test=directed test=random,seed=3 test=scales test=query_scale test=gaps test=reset \
    test=errors test=heads test=enable

.PHONY: engine-bench engine-tiles engine-tiles-12 engine-tiles-14 engine-random-start

$(ENGINE_BUILD)/tiles%/engine_tb: $(ENGINE_SOURCES)
	@mkdir -p $(@D)
	verilator $(ENGINE_FLAGS) $(if $(filter 16,$*),,-DENGINE_TILES=$*) -Mdir $(@D)/obj -o ../engine_tb \
	    $(ENGINE_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# every run must end with BENCH PASS
engine_run = \
	for run in $(2); do \
	    log=$(ENGINE_BUILD)/tiles$(1)/$$run.log; \
	    ./$(ENGINE_BUILD)/tiles$(1)/engine_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=0.9375 > $$log 2>&1; \
	    if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then echo "tiles $(1) $$run: pass"; \
	    else echo "tiles $(1) $$run: FAIL ($$log)"; status=1; fi; \
	done;

engine-bench: $(ENGINE_BUILD)/tiles16/engine_tb
	@status=0; $(call engine_run,16,$(ENGINE_RUNS)) exit $$status

engine-tiles-12 engine-tiles-14: engine-tiles-%: $(ENGINE_BUILD)/tiles%/engine_tb
	@status=0; $(call engine_run,$*,$(ENGINE_TILE_RUNS)) exit $$status

engine-tiles: engine-tiles-12 engine-tiles-14

# the reset run from random start states, as in the tile's own runs
$(ENGINE_BUILD)/random/engine_tb: $(ENGINE_SOURCES)
	@mkdir -p $(@D)
	verilator $(ENGINE_FLAGS) $(RANDOM_START_FLAGS) -Mdir $(@D)/obj -o ../engine_tb \
	    $(ENGINE_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

engine-random-start: $(ENGINE_BUILD)/random/engine_tb
	@status=0; for seed in $(RANDOM_START_SEEDS); do \
	    log=$(ENGINE_BUILD)/random/reset_start$$seed.log; \
	    $< +test=reset +seed=$$seed +period_ns=0.9375 +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	    if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then echo "engine reset, random start $$seed: pass"; \
	    else echo "engine reset, random start $$seed: FAIL ($$log)"; status=1; fi; \
	done; exit $$status
