# Reset reach of the pass error flag's registers (release 1.5)
#
# make eco-reset-reach removes each synchronous reset that the RTL patch adds,
# alone, in a copy of the patched RTL under $(ECO_REACH_DIR)/REGISTER/rtl (the
# reset's test becomes `if (!1)`, as RESET_REMOVE does for the frozen RTL), and
# judges the copy by four checks:
#   four-state  the top's four-state reset runs of the patched reset bench
#               (64 idle cycles, and the pass offered at once), which judge
#               the control outputs and the result data alone
#   probe       the same two runs with the flag's registers probed by name
#   bench       the patched engine bench, the twelve runs of the ECO's design
#   random      the engine bench's reset run from three random start states
# Each line of $(ECO_REACH_DIR)/reach.txt gives a register and, for each check,
# caught (a run ended with its bench's failure line) or not caught (every run
# ended with its pass line). A run that ends with neither line, or with a pass
# line and an exit status other than 0, stops the target, and so does a
# register whose reset test is not found exactly once. A register that no
# check catches is reported, not failed; the project lists it as a weakness.
# The target always runs again from an empty folder.

ECO_REACH_DIR       ?= $(BUILD)/eco/reset-reach
ECO_REACH_REGISTERS ?= top_decode.v:error_seen top_decode.v:closing_error top_unload.v:head_error
ECO_REACH_SEEDS     ?= 1 2 3
ECO_REACH_JOBS      ?= 4

eco_reach_names = $(foreach entry,$(ECO_REACH_REGISTERS),$(word 2,$(subst :, ,$(entry))))
eco_reach_bench = $(addprefix $(ECO_SOURCE_DIR)/tb/,cells/ICGx1_ASAP7_75t_R.v attn_ref_pkg.sv engine_tb.sv)

.PHONY: eco-reset-reach $(addprefix eco-reset-reach-,$(eco_reach_names))

eco-reset-reach: $(addprefix eco-reset-reach-,$(eco_reach_names))
	@printf '%-14s %-6s %-12s %-12s %-12s %-12s\n' register line four-state probe bench random > $(ECO_REACH_DIR)/reach.txt
	@for name in $(eco_reach_names); do cat $(ECO_REACH_DIR)/$$name/verdict.txt; done >> $(ECO_REACH_DIR)/reach.txt
	@cat $(ECO_REACH_DIR)/reach.txt

# $(call eco_reach_verdict,LOG,WORD): caught, not caught, or a stop
# (WORD is BENCH or RESET, the first word of the bench's verdict line)
define eco_reach_verdict
verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1); \
case "$$verdict" in \
    "$(2) PASS") if [ $$code -ne 0 ]; then echo "$(1): $(2) PASS with exit status $$code"; exit 1; fi; result="not caught";; \
    "$(2) FAIL"*) result=caught;; \
    *) echo "$(1): no verdict line (exit status $$code)"; tail -5 $(1); exit 1;; \
esac
endef

# $(call eco_reach_rules,FILE,REGISTER)
define eco_reach_rules
eco-reset-reach-$(2): $(eco_source_sums)
	rm -rf $(ECO_REACH_DIR)/$(2)
	mkdir -p $(ECO_REACH_DIR)/$(2)/probe
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_REACH_DIR)/$(2)/rtl
	@lines=$$$$(awk -v register=$(2) 'previous ~ /^ *if \(!rst_n\) *$$$$/ && $$$$0 ~ "^ *" register " <= " { print NR - 1 } { previous = $$$$0 }' \
	    $(ECO_REACH_DIR)/$(2)/rtl/$(1)); \
	if [ "$$$$(echo $$$$lines | wc -w)" -ne 1 ]; then echo "$(1): the reset of $(2) is tested on lines '$$$$lines', not on one"; exit 1; fi; \
	sed -i "$$$${lines}s/if (!rst_n)/if (!1)/" $(ECO_REACH_DIR)/$(2)/rtl/$(1); \
	sed -n "$$$${lines}p" $(ECO_REACH_DIR)/$(2)/rtl/$(1) | grep -q 'if (!1)' || { echo "$(1):$$$$lines: no reset removed"; exit 1; }; \
	echo $$$$lines > $(ECO_REACH_DIR)/$(2)/line.txt; \
	echo "$(2): reset removed at $(1):$$$$lines"
	printf '%s\n' '`define PASS_ERROR_PROBE_RTL' > $(ECO_REACH_DIR)/$(2)/probe/probe_rtl.sv
	printf '%s\n' $$(patsubst rtl/%,$(ECO_REACH_DIR)/$(2)/rtl/%,$$(TOP_RTL)) $(ECO_SOURCE_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v \
	    $(ECO_SOURCE_DIR)/tb/reset_top_tb.sv > $(ECO_REACH_DIR)/$(2)/reset.f
	(echo $(ECO_REACH_DIR)/$(2)/probe/probe_rtl.sv; cat $(ECO_REACH_DIR)/$(2)/reset.f) > $(ECO_REACH_DIR)/$(2)/reset_probe.f
	printf '%s\n' $$(patsubst rtl/%,$(ECO_REACH_DIR)/$(2)/rtl/%,$$(sort $$(wildcard rtl/*.v))) $(eco_reach_bench) \
	    > $(ECO_REACH_DIR)/$(2)/bench.f
	@dir=$(ECO_REACH_DIR)/$(2); verdicts=""; \
	for check in four-state probe; do \
	    list=$$$$dir/$$$$([ $$$$check = probe ] && echo reset_probe.f || echo reset.f); found=""; \
	    for idle in 64 0; do \
	        log=$$$$dir/$$$$check.idle$$$$idle.log; \
	        $$(call sim_run,$$$$list,reset_top_tb,1,+idle=$$$$idle) > $$$$log 2>&1; code=$$$$?; \
	        $$(call eco_reach_verdict,$$$$log,RESET); \
	        echo "$(2) $$$$check +idle=$$$$idle: $$$$result"; \
	        [ "$$$$result" = caught ] && found=caught; \
	    done; \
	    verdicts="$$$$verdicts $$$${found:-not-caught}"; \
	done; \
	found=""; \
	for run in $$(eco_bench_runs); do \
	    log=$$$$dir/bench.$$$$(echo $$$$run | tr -d + | tr =, -_).log; \
	    $$(call sim_run_timed,$$$$dir/bench.f,engine_tb,$(ECO_BENCH_SEED),$$$$(echo $$$$run | tr , ' ') +period_ns=0.9375) > $$$$log 2>&1; code=$$$$?; \
	    $$(call eco_reach_verdict,$$$$log,BENCH); \
	    echo "$(2) bench $$$$run: $$$$result"; \
	    [ "$$$$result" = caught ] && found=caught; \
	done; \
	verdicts="$$$$verdicts $$$${found:-not-caught}"; \
	echo "$$$$verdicts" > $$$$dir/verdicts.txt
	@mkdir -p $(ECO_REACH_DIR)/$(2)/random
	verilator --binary --timing -j $(ECO_REACH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb \
	    $(RANDOM_START_FLAGS) -Mdir $(ECO_REACH_DIR)/$(2)/random/obj -o ../engine_tb -f $(ECO_REACH_DIR)/$(2)/bench.f \
	    > $(ECO_REACH_DIR)/$(2)/random/build.log 2>&1 || { tail -20 $(ECO_REACH_DIR)/$(2)/random/build.log; exit 1; }
	@dir=$(ECO_REACH_DIR)/$(2); found=""; \
	for seed in $(ECO_REACH_SEEDS); do \
	    log=$$$$dir/random/reset_start$$$$seed.log; \
	    $$$$dir/random/engine_tb +test=reset +seed=$$$$seed +period_ns=0.9375 +verilator+rand+reset+2 +verilator+seed+$$$$seed > $$$$log 2>&1; code=$$$$?; \
	    $$(call eco_reach_verdict,$$$$log,BENCH); \
	    echo "$(2) random start $$$$seed: $$$$result"; \
	    [ "$$$$result" = caught ] && found=caught; \
	done; \
	printf '%-14s %-6s' $(2) $$$$(cat $$$$dir/line.txt) > $$$$dir/verdict.txt; \
	for verdict in $$$$(cat $$$$dir/verdicts.txt) $$$${found:-not-caught}; do printf ' %-12s' $$$$verdict; done >> $$$$dir/verdict.txt; \
	echo >> $$$$dir/verdict.txt
endef

$(foreach entry,$(ECO_REACH_REGISTERS),$(eval $(call eco_reach_rules,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
