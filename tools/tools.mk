# tool names and their command lines; nothing outside tools/ names them

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

THREADS ?= 4

# simulate: $(call sim_run,FILELIST,TOP,SEED,PLUSARGS)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# simulate a netlist with the kit's delays, and record activity over a window
# of time: $(call sim_activity,FILELIST,TOP,SEED,PLUSARGS,SAIF,SCOPE,FROM,UNTIL)
# The kit's cell models set 1 ns/10 ps and the benches no timescale, so one is
# set for all. A run stopped at UNTIL exits 1, so its status line is checked.
sim_run_timed = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --timescale-override 1ns/1ps -nospecify $(4)
sim_activity = { $(call sim_run_timed,$(1),$(2),$(3),--activity $(5) --activity-scope $(6) --activity-from $(7) \
    -timeout $(8) +vcd_arrays --status $(5).status --status-ended $(4)); grep -qx 'timeout $(8)' $(5).status; }

# place and route: $(call pnr_run,SCRIPT,LOG)
# PNR_HOOK holds the tool's own settings that a layout stage sources
# PNR_VIEWS_HOOK holds its timer settings for writing the timing views
# XTALK_HOOK holds its timer settings for the estimate of crosstalk
# XTALK_REPAIR_HOOK has the ECO's repairs aim at that estimate, and
# XTALK_OFF_HOOK ends it before a database is saved
PNR_HOOK = tools/pnr_hook.tcl
PNR_VIEWS_HOOK = tools/views_hook.tcl
XTALK_HOOK = tools/xtalk_hook.tcl
XTALK_REPAIR_HOOK = tools/xtalk_repair.tcl
XTALK_OFF_HOOK = tools/xtalk_off.tcl
pnr_run = PNR_HOOK=$(PNR_HOOK) PNR_VIEWS_HOOK=$(PNR_VIEWS_HOOK) XTALK_HOOK=$(XTALK_HOOK) \
    XTALK_REPAIR_HOOK=$(XTALK_REPAIR_HOOK) XTALK_OFF_HOOK=$(XTALK_OFF_HOOK) \
    $(PNR) -exit -threads $(THREADS) $(1) > $(2) 2>&1

# synthesize: $(call synth_run,TOP,SDC,OUTDIR,FILES,BLACKBOXES,PARAMETERS)
# a constraint that fails or names nothing is only a warning to gatesyn, so its
# log is searched for them and the run fails on any
SYNTH_SCRIPT = tools/synth.tcl
define synth_run
	@mkdir -p $(3)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(foreach box,$(5),-blackbox $(box)) \
	    $(foreach parameter,$(6),-parameter $(parameter)) $(4) > $(3)/synth.log 2>&1
	@if grep -E 'SDC-00[0-9]' $(3)/synth.log; then echo "constraints not taken as written: $(3)/synth.log"; exit 1; fi
endef
