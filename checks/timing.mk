.PHONY: flat-timing flat-timing-routed check-views-timing views-timing

# flat timing, each mode at each corner in a session of its own
# SPEF is needed unless FLAT_WITHOUT_SPEF is 1, which the reports then name.
# FLAT_CLOCK_TREE is 1 once both levels have their trees. Runs with the tile's
# SPEF go to sta, because the router's timer finds no tile instance for
# read_spef -path under these bracketed names.
STA ?= sta
FLAT_TOP_NETLIST  ?= $(CHECKS_DIR)/sanderling_attn_place.v
FLAT_TILE_NETLIST ?= $(CHECKS_TILE_NETLIST)
FLAT_TOP_SPEF_ss  ?=
FLAT_TOP_SPEF_ff  ?=
FLAT_TILE_SPEF_ss ?= $(if $(checks_tile_final),$(TILE_DIR)/final/attn_tile_ss.spef)
FLAT_TILE_SPEF_ff ?= $(if $(checks_tile_final),$(TILE_DIR)/final/attn_tile_ff.spef)
FLAT_WITHOUT_SPEF ?= 0
FLAT_CLOCK_TREE   ?= 0

# The hold time of scan_en in ps that the integration notes ask of the tester.
# The check adds it to the port in shift, whose least delay stays 0 in the
# constraints because sign-off's port limits allow no more.
FLAT_SCAN_EN_HOLD ?= 40
flat_runs = func_ss func_ff shift_ss shift_ff
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

# With both levels' SPEF, the nets across the tiles' edges are joined at the
# tile pins in a copy of the top's file, and the tile's file loses them.
flat_joined = $(and $(FLAT_TOP_SPEF_$(1)),$(FLAT_TILE_SPEF_$(1)))
flat_top_spef = $(if $(call flat_joined,$(1)),$(CHECKS_DIR)/joined_top_$(1).spef,$(FLAT_TOP_SPEF_$(1)))
flat_tile_spef = $(if $(call flat_joined,$(1)),$(CHECKS_DIR)/joined_tile_$(1).spef,$(FLAT_TILE_SPEF_$(1)))

define flat_join
$(CHECKS_DIR)/joined_top_$(1).spef $(CHECKS_DIR)/joined_tile_$(1).spef &: $(FLAT_TOP_SPEF_$(1)) $(FLAT_TILE_SPEF_$(1)) checks/stitch_spef.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) checks/stitch_spef.py $(FLAT_TOP_SPEF_$(1)) $(FLAT_TILE_SPEF_$(1)) attn_tile \
	    $(CHECKS_DIR)/joined_top_$(1).spef $(CHECKS_DIR)/joined_tile_$(1).spef
endef
$(foreach corner,ss ff,$(if $(call flat_joined,$(corner)),$(eval $(call flat_join,$(corner)))))
$(foreach run,$(flat_runs),$(eval $(CHECKS_DIR)/flat_$(run).rpt: \
    $(call flat_top_spef,$(lastword $(subst _, ,$(run)))) $(call flat_tile_spef,$(lastword $(subst _, ,$(run))))))

$(CHECKS_DIR)/flat_%.rpt: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) constraints/sanderling_attn.func.sdc \
                          constraints/sanderling_attn.shift.sdc checks/flat_timing.tcl FORCE
	@mkdir -p $(CHECKS_DIR)
	MODE=$(flat_mode) CORNER=$(flat_corner) SDC=constraints/sanderling_attn.$(flat_mode).sdc \
	    CORNER_LIBS="$(if $(filter ss,$(flat_corner)),$(SLOW_LIBS),$(FAST_LIBS))" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_SPEF=$(call flat_top_spef,$(flat_corner)) TILE_SPEF=$(call flat_tile_spef,$(flat_corner)) \
	    WITHOUT_SPEF=$(FLAT_WITHOUT_SPEF) CLOCK_TREE=$(FLAT_CLOCK_TREE) SCAN_EN_HOLD=$(FLAT_SCAN_EN_HOLD) REPORT=$@ \
	    $(if $(FLAT_TILE_SPEF_$(flat_corner)),$(STA) -no_init -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl \
	        > $(basename $@).log 2>&1,$(call pnr_run,checks/flat_timing.tcl,$(basename $@).log)) \
	    || { tail -5 $(basename $@).log; exit 1; }

flat-timing: $(foreach run,$(flat_runs),$(CHECKS_DIR)/flat_$(run).rpt)
	grep -h "^flat timing\|^parasitics\|^clocks\|^drivers\|^loads\|^MISS\|^setup\|^hold" $^
	! grep -q "^MISS" $^

# both levels routed, with their clock trees and extracted wires
flat-timing-routed: $(TOP_DIR)/final.summary $(TILE_DIR)/final/attn_tile.v
	$(MAKE) flat-timing CHECKS_TILE_STAGE=final FLAT_CLOCK_TREE=1 CHECKS_DIR=$(CHECKS_DIR)/routed \
	    FLAT_TOP_NETLIST=$(TOP_DIR)/route.v FLAT_TOP_SPEF_ss=$(TOP_DIR)/route.spef FLAT_TOP_SPEF_ff=$(TOP_DIR)/route.spef

# the top's timing model and the tile's port budgets against flat timing of
# the routed levels
# A port's slack in the model and flat must agree within VIEWS_TIMING_TOLERANCE
# ps, about 1% of the period and a third of the setup uncertainty.
VIEWS_TIMING_TOLERANCE ?= 10
VIEWS_MODEL_DIR ?= $(TOP_DIR)/views
views_timing_dir = $(CHECKS_DIR)/views_timing

TCLSH ?= tclsh
views_timing_run = CORNER_LIBS="$(if $(filter ss,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" \
    $(STA) -no_init -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }

$(views_timing_dir)/ports_%.rpt: $(VIEWS_MODEL_DIR)/sanderling_attn_%.lib $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
                                 checks/port_timing.tcl checks/port_compare.tcl FORCE
	@mkdir -p $(views_timing_dir)
	ROLE=model CORNER=$* MODEL_LIB=$< TOP_NETLIST=$(FLAT_TOP_NETLIST) PORTS=$(basename $@)_model.ports \
	    $(call views_timing_run,$*,checks/port_timing.tcl,$(basename $@)_model.log)
	ROLE=flat CORNER=$* TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) PORTS=$(basename $@)_flat.ports \
	    TOP_SPEF=$(call flat_top_spef,$*) TILE_SPEF=$(call flat_tile_spef,$*) \
	    $(call views_timing_run,$*,checks/port_timing.tcl,$(basename $@)_flat.log)
	CORNER=$* MODEL_PORTS=$(basename $@)_model.ports PORTS=$(basename $@)_flat.ports TOLERANCE=$(VIEWS_TIMING_TOLERANCE) \
	    REPORT=$@ $(TCLSH) checks/port_compare.tcl

$(views_timing_dir)/tile_budgets_ss.rpt: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) constraints/sanderling_attn.func.sdc \
                                         constraints/attn_tile.func.sdc checks/tile_budgets.tcl \
                                         checks/tile_budget_compare.tcl FORCE
	@mkdir -p $(views_timing_dir)
	SDC=constraints/sanderling_attn.func.sdc TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_SPEF=$(call flat_top_spef,ss) TILE_SPEF=$(call flat_tile_spef,ss) PORTS=$(basename $@).ports \
	    $(call views_timing_run,ss,checks/tile_budgets.tcl,$(basename $@).log)
	CORNER=ss TILE_SDC=constraints/attn_tile.func.sdc PORTS=$(basename $@).ports REPORT=$@ \
	    $(TCLSH) checks/tile_budget_compare.tcl

views_timing_reports = $(views_timing_dir)/ports_ss.rpt $(views_timing_dir)/ports_ff.rpt $(views_timing_dir)/tile_budgets_ss.rpt
$(views_timing_dir)/ports_ss.rpt $(views_timing_dir)/tile_budgets_ss.rpt: $(call flat_top_spef,ss) $(call flat_tile_spef,ss)
$(views_timing_dir)/ports_ff.rpt: $(call flat_top_spef,ff) $(call flat_tile_spef,ff)

views-timing: $(views_timing_reports)
	cat $^
	! grep -q "^MISS" $^

check-views-timing: $(TOP_DIR)/final.summary $(TILE_DIR)/final/attn_tile.v \
                    $(VIEWS_MODEL_DIR)/sanderling_attn_ss.lib $(VIEWS_MODEL_DIR)/sanderling_attn_ff.lib
	$(MAKE) views-timing CHECKS_TILE_STAGE=final CHECKS_DIR=$(CHECKS_DIR)/routed FLAT_TOP_NETLIST=$(TOP_DIR)/route.v \
	    FLAT_TOP_SPEF_ss=$(TOP_DIR)/route.spef FLAT_TOP_SPEF_ff=$(TOP_DIR)/route.spef
