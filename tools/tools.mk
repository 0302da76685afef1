# tool names and their command lines; nothing outside tools/ names them

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

THREADS ?= 4

# simulate: $(call sim_run,FILELIST,TOP,SEED,PLUSARGS)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# place and route: $(call pnr_run,SCRIPT,LOG)
# PNR_HOOK holds the tool's own settings that a layout stage sources
PNR_HOOK = tools/pnr_hook.tcl
pnr_run = PNR_HOOK=$(PNR_HOOK) $(PNR) -exit -threads $(THREADS) $(1) > $(2) 2>&1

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
