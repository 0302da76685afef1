# Metal-only ECO on the database that each level's sign-off judges: the
# patch rewires spare cells, and only the nets that it touches lose their
# wires. The frozen databases are read, never written.
ECO_DIR        ?= $(BUILD)/eco
ECO_TILE_DIR   ?= $(ECO_DIR)/attn_tile
ECO_TOP_DIR    ?= $(ECO_DIR)/sanderling_attn
ECO_TILE_PATCH ?= eco/attn_tile.rehearsal.tcl
ECO_TOP_PATCH  ?= eco/sanderling_attn.rehearsal.tcl

.PHONY: eco-tile eco-top signoff-rehearsal signoff-rehearsal-tile signoff-rehearsal-top \
        rehearsal-checks rehearsal-scan rehearsal-columns rehearsal-flat-timing rehearsal-ir

# tile, from its final stage
eco_tile_start = $(TILE_DIR)/final/attn_tile.odb $(TILE_DIR)/final/attn_tile.def \
                 $(TILE_DIR)/final/attn_tile_ss.spef $(TILE_DIR)/final/attn_tile_ff.spef
eco_tile_outputs = $(addprefix $(ECO_TILE_DIR)/,attn_tile.odb attn_tile.def attn_tile.v attn_tile_ss.spef \
                   attn_tile_tt.spef attn_tile_ff.spef final.summary eco.rpt columns.rpt)

eco-tile: $(eco_tile_outputs) $(ECO_TILE_DIR)/attn_tile.gds

$(ECO_TILE_DIR)/eco.key: $(eco_tile_start) $(TILE_DIR)/columns.tsv $(ECO_TILE_PATCH) eco/metal_eco.tcl \
                         flow/tile/kit.tcl constraints/attn_tile.func.sdc checks/tile_columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings))

$(eco_tile_outputs) &: $(ECO_TILE_DIR)/eco.key
	RESULTS=$(ECO_TILE_DIR) SDC=constraints/attn_tile.func.sdc ECO_KIT=flow/tile/kit.tcl ECO_DESIGN=attn_tile \
	    ECO_START=$(word 1,$(eco_tile_start)) ECO_START_DEF=$(word 2,$(eco_tile_start)) \
	    ECO_START_SPEF_ss=$(word 3,$(eco_tile_start)) ECO_START_SPEF_ff=$(word 4,$(eco_tile_start)) \
	    ECO_PATCH=$(ECO_TILE_PATCH) ECO_LAYERS=M2-M5 ECO_SPEF_CORNERS="ss tt ff" ECO_COLUMNS_SITES=$(TILE_DIR)/columns.tsv \
	    $(call pnr_run,eco/metal_eco.tcl,$(ECO_TILE_DIR)/eco.log) \
	    || { rm -f $(ECO_TILE_DIR)/attn_tile.odb; tail -5 $(ECO_TILE_DIR)/eco.log; exit 1; }
	sed -n "/^nets rerouted/,/^$$/p" $(ECO_TILE_DIR)/eco.rpt
	cat $(ECO_TILE_DIR)/final.summary

$(ECO_TILE_DIR)/attn_tile.gds: $(ECO_TILE_DIR)/attn_tile.def flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $< $@ > $(ECO_TILE_DIR)/gds.log 2>&1 \
	    || { tail $(ECO_TILE_DIR)/gds.log; exit 1; }

# top, from its ECO stage; the tile's views and GDS are read as the top's
# own rules read them
eco_top_start = $(TOP_DIR)/route.odb $(TOP_DIR)/route.def $(TOP_DIR)/route.spef
eco_top_outputs = $(addprefix $(ECO_TOP_DIR)/,sanderling_attn.odb sanderling_attn.def sanderling_attn.v \
                  sanderling_attn.spef final.summary eco.rpt)

eco-top: $(eco_top_outputs) $(ECO_TOP_DIR)/sanderling_attn.gds

$(ECO_TOP_DIR)/eco.key: $(TOP_DIR)/route.odb $(TOP_DIR)/final.summary $(ECO_TOP_PATCH) eco/metal_eco.tcl \
                        flow/top/kit.tcl constraints/sanderling_attn.func.sdc FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(eco_top_start) $(tile_inputs),$(kit_settings))

$(eco_top_outputs) &: $(ECO_TOP_DIR)/eco.key
	RESULTS=$(ECO_TOP_DIR) SDC=constraints/sanderling_attn.func.sdc ECO_KIT=flow/top/kit.tcl ECO_DESIGN=sanderling_attn \
	    TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	    ECO_START=$(word 1,$(eco_top_start)) ECO_START_DEF=$(word 2,$(eco_top_start)) \
	    ECO_START_SPEF_ss=$(word 3,$(eco_top_start)) ECO_START_SPEF_ff=$(word 3,$(eco_top_start)) \
	    ECO_PATCH=$(ECO_TOP_PATCH) ECO_LAYERS=M2-M7 ECO_SPEF_CORNERS= \
	    $(call pnr_run,eco/metal_eco.tcl,$(ECO_TOP_DIR)/eco.log) \
	    || { rm -f $(ECO_TOP_DIR)/sanderling_attn.odb; tail -5 $(ECO_TOP_DIR)/eco.log; exit 1; }
	sed -n "/^nets rerouted/,/^$$/p" $(ECO_TOP_DIR)/eco.rpt
	cat $(ECO_TOP_DIR)/final.summary

$(ECO_TOP_DIR)/gds.key: $(ECO_TOP_DIR)/sanderling_attn.def flow/top/gds.py FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(TILE_LEF) $(TILE_GDS),$(kit_settings))

$(ECO_TOP_DIR)/sanderling_attn.gds: $(ECO_TOP_DIR)/gds.key
	$(PYTHON_EXE) flow/top/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS) $(TILE_LEF)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $(TILE_GDS) $(ECO_TOP_DIR)/sanderling_attn.def $@ \
	    > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail $(ECO_TOP_DIR)/gds.log; exit 1; }

# Sign-off of each rehearsal, one whole run at a time. Each has its own out
# folder: the top's levels check reads the tile's run under build/signoff.
REHEARSAL_OUT = $(BUILD)/signoff-rehearsal

signoff-rehearsal:
	$(MAKE) signoff-rehearsal-tile
	$(MAKE) signoff-rehearsal-top

signoff-rehearsal-tile: eco-tile
	$(SIGNOFF) run signoff/attn_tile.rehearsal.toml --out $(REHEARSAL_OUT)/attn_tile

signoff-rehearsal-top: eco-top
	$(SIGNOFF) run signoff/sanderling_attn.rehearsal.toml --out $(REHEARSAL_OUT)/sanderling_attn

# the project's own checks on the rehearsal's databases, in a checks folder
# of their own
ECO_CHECKS_DIR = $(ECO_DIR)/checks

rehearsal-checks: rehearsal-scan rehearsal-columns rehearsal-flat-timing rehearsal-ir

rehearsal-scan: eco-tile eco-top
	$(MAKE) scan-shift-tile CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_TILE_NETLIST=$(ECO_TILE_DIR)/attn_tile.v
	$(MAKE) scan-shift-top CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_TILE_NETLIST=$(ECO_TILE_DIR)/attn_tile.v \
	    SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v

rehearsal-columns: $(ECO_TILE_DIR)/columns.rpt
	tail -1 $<
	grep -q '^# [0-9]* scripted flops, farthest .* 0 over 1.0 um$$' $<

rehearsal-flat-timing: eco-tile eco-top
	$(MAKE) flat-timing CHECKS_TILE_STAGE=final FLAT_CLOCK_TREE=1 CHECKS_DIR=$(ECO_CHECKS_DIR)/routed \
	    FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v FLAT_TILE_NETLIST=$(ECO_TILE_DIR)/attn_tile.v \
	    FLAT_TOP_SPEF_ss=$(ECO_TOP_DIR)/sanderling_attn.spef FLAT_TOP_SPEF_ff=$(ECO_TOP_DIR)/sanderling_attn.spef \
	    FLAT_TILE_SPEF_ss=$(ECO_TILE_DIR)/attn_tile_ss.spef FLAT_TILE_SPEF_ff=$(ECO_TILE_DIR)/attn_tile_ff.spef

rehearsal-ir:
	$(MAKE) check-ir-sum IR_TILE_REPORT=$(REHEARSAL_OUT)/attn_tile/report.json \
	    IR_TOP_REPORT=$(REHEARSAL_OUT)/sanderling_attn/report.json
