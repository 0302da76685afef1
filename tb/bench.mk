# tile testbench: the runs are those of designs/attn_tile.json

# RESET_REMOVE=FILE:LINE builds the benches and the four-state reset checks
# from a copy of the RTL in which the reset tested at that line never acts
RESET_REMOVE ?=
removed_file = $(word 1,$(subst :, ,$(RESET_REMOVE)))
removed_line = $(word 2,$(subst :, ,$(RESET_REMOVE)))
REMOVED_RTL = $(BUILD)/checks/removed/$(basename $(notdir $(removed_file)))_$(removed_line)
RTL_DIR = $(if $(RESET_REMOVE),$(REMOVED_RTL)/rtl,rtl)

$(REMOVED_RTL)/rtl/%.v: rtl/%.v
	@mkdir -p $(@D)
	cp $< $@
	$(if $(filter $<,$(removed_file)),sed -i '$(removed_line)s/if (!\w*)/if (!1)/' $@; \
	    sed -n '$(removed_line)p' $@ | grep -q 'if (!1)' || { echo "no reset is tested at $(RESET_REMOVE)"; rm $@; exit 1; })

TILE_BENCH_DIR  ?= $(if $(RESET_REMOVE),$(REMOVED_RTL)/tilebench,$(BUILD)/tilebench)
TILE_BENCH_JOBS ?= 2
TILE_BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("designs/attn_tile.json"))["bench"]["plusargs"]))')
TILE_BENCH_SEED ?= 1
TILE_BENCH_FILES = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell cat tb/tile.f))

.PHONY: tile-bench tile-bench-sim tile-random-start
tile-bench: $(TILE_BENCH_DIR)/verilator/tile_tb
	@rm -f $(TILE_BENCH_DIR)/runs.txt
	@for run in $(TILE_BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d + | tr =, -_); \
	    $< $$(echo $$run | tr , ' ') +period_ns=0.9375 > $(TILE_BENCH_DIR)/$$name.log 2>&1; \
	    echo "$$name: $$(grep -v "^- " $(TILE_BENCH_DIR)/$$name.log | tail -1)" | tee -a $(TILE_BENCH_DIR)/runs.txt; \
	done
	@! grep -v "BENCH PASS$$" $(TILE_BENCH_DIR)/runs.txt

$(TILE_BENCH_DIR)/verilator/tile_tb: tb/tile.f $(TILE_BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(TILE_BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tile_tb \
	    -Mdir $(@D) -o tile_tb $(TILE_BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# the reset run from random start states: every register and every variable
# without an initial value starts from the seed's random bits
RANDOM_START_FLAGS = --x-initial unique --x-assign unique
RANDOM_START_SEEDS ?= 1 2 3

$(TILE_BENCH_DIR)/random/tile_tb: tb/tile.f $(TILE_BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(TILE_BENCH_JOBS) $(RANDOM_START_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module tile_tb \
	    -Mdir $(@D) -o tile_tb $(TILE_BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

tile-random-start: $(TILE_BENCH_DIR)/random/tile_tb
	@status=0; for seed in $(RANDOM_START_SEEDS); do \
	    log=$(TILE_BENCH_DIR)/random/reset_start$$seed.log; \
	    $< +test=reset +seed=$$seed +period_ns=0.9375 +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	    if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then echo "tile reset, random start $$seed: pass"; \
	    else echo "tile reset, random start $$seed: FAIL ($$log)"; status=1; fi; \
	done; exit $$status

# the same runs in the simulator, in four states
tile-bench-sim:
	@mkdir -p $(TILE_BENCH_DIR)/sim
	@rm -f $(TILE_BENCH_DIR)/sim/runs.txt
	@for run in $(TILE_BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d + | tr =, -_); \
	    $(call sim_run,tb/tile.f,tile_tb,$(TILE_BENCH_SEED),$$(echo $$run | tr , ' ')) \
	        > $(TILE_BENCH_DIR)/sim/$$name.log 2>&1; \
	    echo "$$name: $$(grep -h "BENCH" $(TILE_BENCH_DIR)/sim/$$name.log | tail -1)" | tee -a $(TILE_BENCH_DIR)/sim/runs.txt; \
	done
	@! grep -v "BENCH PASS$$" $(TILE_BENCH_DIR)/sim/runs.txt
