# power at the typical corner with the activity of the testbench's sustained
# workload, for each tile instance and for the top

POWER_DIR ?= $(BUILD)/power
POWER_TILE_NETLIST ?= $(TILE_DIR)/final/attn_tile.v
POWER_TILE_SPEF    ?= $(TILE_DIR)/final/attn_tile_tt.spef
POWER_TILE_LEF     ?= $(TILE_DIR)/views/attn_tile.lef
POWER_TILE_LIB     ?= $(TILE_DIR)/views/attn_tile_tt.lib
POWER_TOP_NETLIST  ?= $(TOP_DIR)/route.v
POWER_TOP_SPEF     ?= $(TOP_DIR)/route.spef
# lists of the cells that the repairs aimed at the crosstalk estimate added,
# as make account writes them, whose power is then given beside the kinds
POWER_TILE_CROSSTALK_CELLS ?=
POWER_TOP_CROSSTALK_CELLS  ?=

# The window is one pass period of steady traffic, 16,449 cycles from cycle
# 17,000. By then the first pass's results are captured, so no register is X
# in the window, and the window ends long before the third pass's last key.
# The testbench's half period of 0.46875 ns is rounded to 1 ps, so a cycle of
# the run is 938 ps.
POWER_FROM_CYCLE ?= 17000
POWER_CYCLES     ?= 16449
POWER_CYCLE_PS   ?= 938
POWER_SEED       ?= 1
power_from  = $(shell echo $$(( $(POWER_FROM_CYCLE) * $(POWER_CYCLE_PS) )))
power_until = $(shell echo $$(( ($(POWER_FROM_CYCLE) + $(POWER_CYCLES)) * $(POWER_CYCLE_PS) )))
power_run   = +test=workload +period_ns=0.9375

.PHONY: power-workload

power-workload: $(POWER_DIR)/power.rpt

# The layouts and views are read here, never made: they count in the keys
# alone, so that no rule of this file starts a level's back end.
$(POWER_DIR)/rtl.f: $(ENGINE_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

# The kit's cell models are RVT alone, so each Vt gets a copy. Each flop
# output gets 10 ps, so that zero-delay clock buffers and gates can't race
# the next flop.
$(POWER_DIR)/cells/%.v: $(wildcard $(KIT)/verilog/stdcell/*.v)
	@mkdir -p $(@D)
	for model in $(KIT)/verilog/stdcell/asap7sc7p5t_*.v $(KIT)/verilog/stdcell/empty.v; do \
	    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.01 (\2);/' $$model; \
	done > $@

power_cells = $(foreach vt,$(VT_TAGS),$(POWER_DIR)/cells/$(vt).v)
power_bench = tb/attn_ref_pkg.sv tb/engine_tb.sv

$(POWER_DIR)/netlist.f: $(power_cells) $(power_bench)
	printf '%s\n' $(power_cells) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(power_bench) > $@

$(POWER_DIR)/rtl.key: $(POWER_DIR)/rtl.f FORCE
	$(call keyed,$@,$(POWER_DIR)/rtl.f $(ENGINE_SOURCES),$(POWER_SEED) $(power_run) $(power_from) $(power_until))

$(POWER_DIR)/netlist.key: $(POWER_DIR)/netlist.f FORCE
	$(call keyed,$@,$(POWER_DIR)/netlist.f $(power_cells) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(power_bench), \
	    $(POWER_SEED) $(power_run) $(power_from) $(power_until))

# the whole run on the RTL must pass, at the stated pass length, before
# any activity of the workload is used
$(POWER_DIR)/workload.log: $(POWER_DIR)/rtl.key
	$(call sim_run_timed,$(POWER_DIR)/rtl.f,engine_tb,$(POWER_SEED),$(power_run)) > $@.new 2>&1 || true
	@grep -qx "BENCH PASS" $@.new && ! grep -q "^error\|BENCH FAIL" $@.new \
	    || { tail -5 $@.new; echo "the workload run fails: $@.new"; exit 1; }
	@grep -qx "FIGURE pass_cycles $(POWER_CYCLES)" $@.new \
	    || { echo "the pass period is not $(POWER_CYCLES) cycles: $@.new"; exit 1; }
	mv $@.new $@

# the same run on the RTL and on the routed netlists, each stopped at the end
# of the window
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.key $(POWER_DIR)/workload.log
	$(call sim_activity,$(POWER_DIR)/$*.f,engine_tb,$(POWER_SEED),$(power_run),$@.new,engine_tb.dut,$(power_from),$(power_until)) \
	    > $(POWER_DIR)/$*_activity.log 2>&1 || { tail -5 $(POWER_DIR)/$*_activity.log; echo "the run did not reach the window's end"; exit 1; }
	@! grep "^error\|BENCH FAIL" $(POWER_DIR)/$*_activity.log
	mv $@.new $@

# power of each level from each dump
power_match = $(if $(filter netlist,$(1)),nets,registers)
power_level = ACTIVITY=$(POWER_DIR)/$(2).saif SCOPE=engine_tb/dut TILES=$(TILES) MATCH=$(call power_match,$(2)) \
    TABLE=$(POWER_DIR)/$(1)_$(2).tsv.new

$(POWER_DIR)/tile_%.key: $(POWER_DIR)/%.saif FORCE
	$(call keyed,$@,$< $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) constraints/attn_tile.func.sdc flow/power/tile.tcl \
	    flow/power/activity.tcl $(POWER_TILE_CROSSTALK_CELLS),$(TILES) $(TYPICAL_LIBS) $(KIT_LEFS))

$(POWER_DIR)/tile_%.tsv: $(POWER_DIR)/tile_%.key
	$(call power_level,tile,$*) NETLIST=$(POWER_TILE_NETLIST) SPEF=$(POWER_TILE_SPEF) SDC=constraints/attn_tile.func.sdc \
	    CROSSTALK_CELLS=$(POWER_TILE_CROSSTALK_CELLS) $(call pnr_run,flow/power/tile.tcl,$(POWER_DIR)/tile_$*.log) || { tail -5 $(POWER_DIR)/tile_$*.log; exit 1; }
	mv $@.new $@

$(POWER_DIR)/top_%.key: $(POWER_DIR)/%.saif FORCE
	$(call keyed,$@,$< $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_LEF) $(POWER_TILE_LIB) $(POWER_TOP_CROSSTALK_CELLS) \
	    constraints/sanderling_attn.func.sdc flow/power/top.tcl flow/power/activity.tcl,$(TILES) $(TYPICAL_LIBS) $(KIT_LEFS))

$(POWER_DIR)/top_%.tsv: $(POWER_DIR)/top_%.key
	$(call power_level,top,$*) NETLIST=$(POWER_TOP_NETLIST) SPEF=$(POWER_TOP_SPEF) SDC=constraints/sanderling_attn.func.sdc \
	    TILE_LEF=$(POWER_TILE_LEF) TILE_LIB=$(POWER_TILE_LIB) CROSSTALK_CELLS=$(POWER_TOP_CROSSTALK_CELLS) \
	    $(call pnr_run,flow/power/top.tcl,$(POWER_DIR)/top_$*.log) || { tail -5 $(POWER_DIR)/top_$*.log; exit 1; }
	mv $@.new $@

.SECONDARY: $(foreach dump,rtl netlist,$(POWER_DIR)/$(dump).saif $(POWER_DIR)/tile_$(dump).key $(POWER_DIR)/top_$(dump).key)

power_tables = $(foreach level,tile top,$(foreach dump,netlist rtl,$(POWER_DIR)/$(level)_$(dump).tsv))

$(POWER_DIR)/power.rpt: $(power_tables) flow/power/report.tcl
	TILE_NETS=$(POWER_DIR)/tile_netlist.tsv TILE_REGISTERS=$(POWER_DIR)/tile_rtl.tsv TOP_NETS=$(POWER_DIR)/top_netlist.tsv \
	    TOP_REGISTERS=$(POWER_DIR)/top_rtl.tsv tclsh flow/power/report.tcl $(TILES) $(POWER_FROM_CYCLE) $@.new
	mv $@.new $@
