# Metal-only ECO on the database that each level's sign-off judges: the
# patch rewires spare cells, and only the nets that it touches are routed
# again, on the layers given below, while every other net keeps its wires.
# The frozen databases are read, never written.
ECO_DIR        ?= $(BUILD)/eco
ECO_TILE_DIR   ?= $(ECO_DIR)/attn_tile
ECO_TOP_DIR    ?= $(ECO_DIR)/sanderling_attn
ECO_TILE_PATCH ?= eco/attn_tile.rehearsal.tcl
ECO_TOP_PATCH  ?= eco/sanderling_attn.rehearsal.tcl

# routing layers of the touched nets; their pins are reached through M1 and V1
ECO_TILE_LAYERS ?= M2-M4
ECO_TOP_LAYERS  ?= M2-M4

.PHONY: eco-tile eco-top signoff-rehearsal-tile signoff-rehearsal-top \
        rehearsal-checks rehearsal-scan rehearsal-columns rehearsal-ir

eco_scripts = eco/metal_eco.tcl eco/eco_common.tcl eco/held_nets.py eco/held_route.tcl eco/metal_eco_final.tcl
eco_tech_lef = $(firstword $(KIT_LEFS))

# The touched nets are routed in a scratch session in which every other net
# is special, its wiring held as special wires. Their wiring is spliced into
# the patched DEF and written into the patched database, which keeps what
# DEF cannot carry (dont_touch, FIRM). The DEF that the database then gives
# must equal the splice, and no other net may differ from the start on any
# layer.
# $(call metal_eco,FOLDER,DESIGN,START_DEF,SETTINGS)
define metal_eco
	@mkdir -p $(1)
	rm -f $(1)/$(2).odb $(1)/$(2).def
	$(4) $(call pnr_run,eco/metal_eco.tcl,$(1)/eco.log) || { tail -5 $(1)/eco.log; exit 1; }
	$(PYTHON_EXE) eco/held_nets.py hold $(1)/patched.def $(1)/touched.txt $(1)/scratch.def --lef $(eco_tech_lef)
	$(PYTHON_EXE) eco/held_nets.py compare $(1)/patched.def $(1)/scratch.def $(1)/touched.txt $(1)/held.rpt \
	    --lef $(eco_tech_lef)
	$(4) $(call pnr_run,eco/held_route.tcl,$(1)/held_route.log) || { tail -5 $(1)/held_route.log; exit 1; }
	$(PYTHON_EXE) eco/held_nets.py splice $(1)/patched.def $(1)/routed.def $(1)/touched.txt $(1)/spliced.def $(1)/wiring.def
	$(4) $(call pnr_run,eco/metal_eco_final.tcl,$(1)/final.log) || { rm -f $(1)/$(2).odb; tail -5 $(1)/final.log; exit 1; }
	cmp $(1)/spliced.def $(1)/$(2).def || { rm -f $(1)/$(2).odb; echo "the database does not carry the spliced wiring"; exit 1; }
	$(PYTHON_EXE) eco/held_nets.py compare $(3) $(1)/$(2).def $(1)/touched.txt $(1)/layers.rpt --lef $(eco_tech_lef) \
	    || { rm -f $(1)/$(2).odb; cat $(1)/layers.rpt; exit 1; }
	sed -n "/^nets rerouted/,/^$$/p" $(1)/eco.rpt
	grep -v "  -$$" $(1)/layers.rpt
	cat $(1)/final.summary
endef

# tile, from its final stage
eco_tile_start = $(TILE_DIR)/final/attn_tile.odb $(TILE_DIR)/final/attn_tile.def \
                 $(TILE_DIR)/final/attn_tile_ss.spef $(TILE_DIR)/final/attn_tile_ff.spef
eco_tile_outputs = $(addprefix $(ECO_TILE_DIR)/,attn_tile.odb attn_tile.def attn_tile.v attn_tile_ss.spef \
                   attn_tile_tt.spef attn_tile_ff.spef final.summary eco.rpt layers.rpt columns.rpt)

eco-tile: $(eco_tile_outputs) $(ECO_TILE_DIR)/attn_tile.gds

$(ECO_TILE_DIR)/eco.key: $(eco_tile_start) $(TILE_DIR)/columns.tsv $(ECO_TILE_PATCH) $(eco_scripts) \
                         flow/tile/kit.tcl constraints/attn_tile.func.sdc checks/tile_columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings) $(ECO_TILE_LAYERS))

$(eco_tile_outputs) &: $(ECO_TILE_DIR)/eco.key
	$(call metal_eco,$(ECO_TILE_DIR),attn_tile,$(word 2,$(eco_tile_start)),\
	    RESULTS=$(ECO_TILE_DIR) SDC=constraints/attn_tile.func.sdc ECO_KIT=flow/tile/kit.tcl ECO_DESIGN=attn_tile \
	    ECO_START=$(word 1,$(eco_tile_start)) ECO_START_DEF=$(word 2,$(eco_tile_start)) \
	    ECO_START_SPEF_ss=$(word 3,$(eco_tile_start)) ECO_START_SPEF_ff=$(word 4,$(eco_tile_start)) \
	    ECO_PATCH=$(ECO_TILE_PATCH) ECO_LAYERS=$(ECO_TILE_LAYERS) ECO_SPEF_CORNERS="ss tt ff" \
	    ECO_COLUMNS_SITES=$(TILE_DIR)/columns.tsv)

$(ECO_TILE_DIR)/attn_tile.gds: $(ECO_TILE_DIR)/attn_tile.def flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $< $@ > $(ECO_TILE_DIR)/gds.log 2>&1 \
	    || { tail $(ECO_TILE_DIR)/gds.log; exit 1; }

# top, from its ECO stage; the tile's views and GDS are read as the top's
# own rules read them
eco_top_start = $(TOP_DIR)/route.odb $(TOP_DIR)/route.def $(TOP_DIR)/route.spef
eco_top_outputs = $(addprefix $(ECO_TOP_DIR)/,sanderling_attn.odb sanderling_attn.def sanderling_attn.v \
                  sanderling_attn.spef final.summary eco.rpt layers.rpt)

eco-top: $(eco_top_outputs) $(ECO_TOP_DIR)/sanderling_attn.gds

$(ECO_TOP_DIR)/eco.key: $(TOP_DIR)/route.odb $(TOP_DIR)/final.summary $(ECO_TOP_PATCH) $(eco_scripts) \
                        flow/top/kit.tcl constraints/sanderling_attn.func.sdc FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(eco_top_start) $(tile_inputs),$(kit_settings) $(ECO_TOP_LAYERS))

$(eco_top_outputs) &: $(ECO_TOP_DIR)/eco.key
	$(call metal_eco,$(ECO_TOP_DIR),sanderling_attn,$(word 2,$(eco_top_start)),\
	    RESULTS=$(ECO_TOP_DIR) SDC=constraints/sanderling_attn.func.sdc ECO_KIT=flow/top/kit.tcl ECO_DESIGN=sanderling_attn \
	    TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	    ECO_START=$(word 1,$(eco_top_start)) ECO_START_DEF=$(word 2,$(eco_top_start)) \
	    ECO_START_SPEF_ss=$(word 3,$(eco_top_start)) ECO_START_SPEF_ff=$(word 3,$(eco_top_start)) \
	    ECO_PATCH=$(ECO_TOP_PATCH) ECO_LAYERS=$(ECO_TOP_LAYERS) ECO_SPEF_CORNERS=)

$(ECO_TOP_DIR)/gds.key: $(ECO_TOP_DIR)/sanderling_attn.def flow/top/gds.py FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(TILE_LEF) $(TILE_GDS),$(kit_settings))

$(ECO_TOP_DIR)/sanderling_attn.gds: $(ECO_TOP_DIR)/gds.key
	$(PYTHON_EXE) flow/top/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS) $(TILE_LEF)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $(TILE_GDS) $(ECO_TOP_DIR)/sanderling_attn.def $@ \
	    > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail $(ECO_TOP_DIR)/gds.log; exit 1; }

# Sign-off of each rehearsal, one whole run at a time. Each has its own out
# folder: the top's levels check reads the tile's run under build/signoff.
# The top's rehearsal runs only with its patch given on the command line,
# since release 1.5's top ECO is the pass error flag.
REHEARSAL_OUT = $(BUILD)/signoff-rehearsal

signoff-rehearsal-tile: eco-tile
	$(SIGNOFF) run signoff/attn_tile.rehearsal.toml --out $(REHEARSAL_OUT)/attn_tile

signoff-rehearsal-top: eco-top
	$(SIGNOFF) run signoff/sanderling_attn.rehearsal.toml --out $(REHEARSAL_OUT)/sanderling_attn

# The project's own checks on the tile rehearsal's database, in a checks
# folder of their own. The macro that ships is the base tile in the top of
# release 1.5, whose own checks are in eco/checks.mk.
ECO_CHECKS_DIR = $(ECO_DIR)/checks

rehearsal-checks: rehearsal-scan rehearsal-columns rehearsal-ir

# the layouts are taken as old files, as the ECO's checks take them
rehearsal-scan: eco-tile
	$(eco_make) scan-shift-tile CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_TILE_NETLIST=$(ECO_TILE_DIR)/attn_tile.v

rehearsal-columns: $(ECO_TILE_DIR)/columns.rpt
	tail -1 $<
	grep -q '^# [0-9]* scripted flops, farthest .* 0 over 1.0 um$$' $<

# the rehearsal tile's drop beside the top that ships
rehearsal-ir:
	$(MAKE) check-ir-sum IR_TILE_REPORT=$(REHEARSAL_OUT)/attn_tile/report.json \
	    IR_TOP_REPORT=$(ECO_OUT)/sanderling_attn/report.json
