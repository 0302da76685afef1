# The unload timing bench, a second bench of the top; sign-off runs it from
# signoff/sanderling_attn.toml, with the runs listed there. The project's own
# runs here repeat them at 16 tiles, and at 12 and 14 with UNLOAD_TILES.
UNLOAD_BUILD ?= $(BUILD)/unloadbench
UNLOAD_JOBS ?= 4
UNLOAD_RTL ?= rtl
UNLOAD_SOURCES = $(sort $(wildcard $(UNLOAD_RTL)/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v tests/unload_tb.sv
UNLOAD_FLAGS = --binary --timing -j $(UNLOAD_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module unload_tb
UNLOAD_RUNS = $(shell python3 -c 'import tomllib; print(" ".join(r.replace(" ", ",").replace("+", "") for b in tomllib.load(open("signoff/sanderling_attn.toml", "rb"))["extra_bench"] if b["top"] == "unload_tb" for r in b["plusargs"]))')

.PHONY: unload-bench unload-tiles unload-tiles-12 unload-tiles-14 unload-bench-eco

$(UNLOAD_BUILD)/tiles%/unload_tb: $(UNLOAD_SOURCES) tests/unload.mk
	@mkdir -p $(@D)
	verilator $(UNLOAD_FLAGS) $(if $(filter 16,$*),,-DUNLOAD_TILES=$*) -Mdir $(@D)/obj -o ../unload_tb \
	    $(UNLOAD_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# every run must end with BENCH PASS; a missing run list fails
unload_run = \
	test -n "$(UNLOAD_RUNS)" || { echo "no unload bench runs in signoff/sanderling_attn.toml"; exit 1; }; \
	for run in $(UNLOAD_RUNS); do \
	    log=$(UNLOAD_BUILD)/tiles$(1)/$$run.log; \
	    ./$(UNLOAD_BUILD)/tiles$(1)/unload_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=0.9375 > $$log 2>&1; \
	    if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then echo "unload tiles $(1) $$run: pass"; \
	    else echo "unload tiles $(1) $$run: FAIL ($$log)"; status=1; fi; \
	done;

unload-bench: $(UNLOAD_BUILD)/tiles16/unload_tb
	@status=0; $(call unload_run,16) exit $$status

unload-tiles-12 unload-tiles-14: unload-tiles-%: $(UNLOAD_BUILD)/tiles%/unload_tb
	@status=0; $(call unload_run,$*) exit $$status

unload-tiles: unload-tiles-12 unload-tiles-14

# the same runs on release 1.5's patched sources
unload-bench-eco: eco-source
	$(MAKE) unload-bench UNLOAD_BUILD=$(BUILD)/unloadbench-eco UNLOAD_RTL=$(ECO_SOURCE_DIR)/rtl
