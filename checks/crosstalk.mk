.PHONY: bus-crosstalk bus-crosstalk-all bus-coupling xtalk-term

# crosstalk, which sign-off does not time: the router's timer with and without
# its estimate of switching neighbours, on one level in one mode, and the
# longest runs of bus wires beside other nets
# LEVEL=top reads the routed top with the tile's timing views, LEVEL=tile the
# routed tile alone. MODE is func or shift.
MODE  ?= func
LEVEL ?= top
CROSSTALK_DATABASE      ?= $(TOP_DIR)/route.odb
CROSSTALK_TILE_DATABASE ?= $(TILE_DIR)/final/attn_tile.odb
CROSSTALK_REPEATERS     ?= $(dir $(CROSSTALK_DATABASE))repeaters.tsv
COUPLING_DEF            ?= $(TOP_DIR)/route.def
CROSSTALK_DIR           ?= $(CHECKS_DIR)/crosstalk

crosstalk_design   = $(if $(filter tile,$(2)),attn_tile,sanderling_attn)
crosstalk_database = $(if $(filter tile,$(2)),$(CROSSTALK_TILE_DATABASE),$(CROSSTALK_DATABASE))

# one reading: $(call crosstalk_run,MODE,LEVEL,DIR)
# The tile's port budgets are read at the top in the func mode, in the top's
# own timing without and with the estimate.
define crosstalk_run
	@mkdir -p $(3)
	LEVEL=$(2) MODE=$(1) DATABASE=$(call crosstalk_database,$(1),$(2)) \
	    SDC=constraints/$(call crosstalk_design,$(1),$(2)).$(1).sdc BUS_LENGTH=$(BUS_LENGTH) \
	    REPEATERS=$(CROSSTALK_REPEATERS) TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	    RESULTS=$(3) REPORT=$(3)/bus_crosstalk.rpt \
	    $(call pnr_run,checks/bus_crosstalk.tcl,$(3)/bus_crosstalk.log) \
	    || { tail -5 $(3)/bus_crosstalk.log; exit 1; }
	$(if $(filter top,$(2)),$(if $(filter func,$(1)),\
	    $(foreach phase,without with,CORNER=ss TILE_SDC=constraints/attn_tile.func.sdc \
	        PORTS=$(3)/tile_ports.$(phase).ports REPORT=$(3)/tile_budgets.$(phase).rpt \
	        $(TCLSH) checks/tile_budget_compare.tcl > /dev/null &&) true))
	cat $(3)/bus_crosstalk.rpt
	$(if $(filter top,$(2)),$(if $(filter func,$(1)),cat $(3)/tile_budgets.without.rpt $(3)/tile_budgets.with.rpt))
endef

crosstalk_inputs = constraints/sanderling_attn.func.sdc constraints/sanderling_attn.shift.sdc \
    constraints/attn_tile.func.sdc constraints/attn_tile.shift.sdc checks/bus_crosstalk.tcl \
    checks/tile_budget_compare.tcl $(XTALK_HOOK)

bus-crosstalk: $(call crosstalk_database,$(MODE),$(LEVEL)) $(crosstalk_inputs)
	$(call crosstalk_run,$(MODE),$(LEVEL),$(CROSSTALK_DIR))

# all four readings, each in a folder of its own
crosstalk_readings = top_func top_shift tile_func tile_shift
$(CROSSTALK_DIR)/%/bus_crosstalk.rpt: $(crosstalk_inputs) FORCE
	$(call crosstalk_run,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),$(CROSSTALK_DIR)/$*)

bus-crosstalk-all: $(CROSSTALK_DATABASE) $(CROSSTALK_TILE_DATABASE) \
                   $(foreach reading,$(crosstalk_readings),$(CROSSTALK_DIR)/$(reading)/bus_crosstalk.rpt)

bus-coupling: $(COUPLING_DEF) checks/bus_coupling.py
	@mkdir -p $(CROSSTALK_DIR)
	$(PYTHON_EXE) checks/bus_coupling.py --def $(COUPLING_DEF) $(foreach lef,$(KIT_LEFS) $(TILE_LEF),--lef $(lef)) \
	    --bus-length $(BUS_LENGTH) --report $(CROSSTALK_DIR)/bus_coupling.rpt

# M6 tracks across the core at the middle of every tile, and a picture of the
# bus tracks at the busiest cut. DEF and OUT name another layout and picture.
DEF           ?= $(COUPLING_DEF)
OUT           ?= $(CROSSTALK_DIR)/track_picture.png
TRACK_LAYER   ?= M6
TRACK_WIDTH   ?= 60
track_budget   = $(PYTHON_EXE) checks/track_budget.py --def $(DEF) $(foreach lef,$(KIT_LEFS) $(TILE_LEF),--lef $(lef)) \
    --bus-length $(BUS_LENGTH) --layer $(TRACK_LAYER) $(if $(TRACK_X),--x $(TRACK_X))

.PHONY: track-budget track-picture

track-budget: $(DEF) checks/track_budget.py
	@mkdir -p $(CROSSTALK_DIR)
	$(track_budget) --report $(CROSSTALK_DIR)/track_budget.rpt

# The cut is read back from the budget of the same layout, so that the
# picture never shows another cut than its report.
track-picture: $(DEF) checks/track_budget.py checks/track_picture.tcl
	@mkdir -p $(dir $(OUT))
	$(track_budget) --report $(basename $(OUT)).rpt --classes $(basename $(OUT)).tsv > /dev/null
	cut=$$(sed -n 's/^.*cut at x = \([0-9.]*\) um.*$$/\1/p' $(basename $(OUT)).rpt); test -n "$$cut" || exit 1; \
	QT_QPA_PLATFORM=offscreen DEF=$(DEF) OUT=$(OUT) CLASSES=$(basename $(OUT)).tsv CUT=$$cut LAYER=$(TRACK_LAYER) \
	    WIDTH=$(TRACK_WIDTH) RESOLUTION=0.016 TILE_LEF=$(TILE_LEF) KIT_LEFS="$(KIT_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/track_picture.tcl > $(basename $(OUT)).log 2>&1 \
	    || { tail -5 $(basename $(OUT)).log; exit 1; }
	@echo "$(OUT) $(basename $(OUT))_detail.png"

# what the estimate's coupling term reads, on the worst setup path of a routed
# top: the nets that the extractor couples to it held still, then every other
# launch, and the planned repeaters of the worst return path sized up
XTALK_TERM_TRY ?= BUFx8_ASAP7_75t_L
xtalk-term: $(CROSSTALK_DATABASE) checks/xtalk_term.tcl $(XTALK_HOOK) $(XTALK_OFF_HOOK)
	@mkdir -p $(CROSSTALK_DIR)
	DATABASE=$(CROSSTALK_DATABASE) REPEATER_TRY=$(XTALK_TERM_TRY) TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) \
	    TILE_LIB_FF=$(TILE_LIB_FF) RESULTS=$(CROSSTALK_DIR) REPORT=$(CROSSTALK_DIR)/xtalk_term.rpt \
	    $(call pnr_run,checks/xtalk_term.tcl,$(CROSSTALK_DIR)/xtalk_term.log) \
	    || { tail -5 $(CROSSTALK_DIR)/xtalk_term.log; exit 1; }
	cat $(CROSSTALK_DIR)/xtalk_term.rpt
