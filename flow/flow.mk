OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON_EXE ?= python3

# kit
KIT      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VT_TAGS  ?= L R SL
kit_libs  = $(foreach vt,$(VT_TAGS), \
              $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS = $(strip $(call kit_libs,SS))
FAST_LIBS = $(strip $(call kit_libs,FF))
TYPICAL_LIBS = $(strip $(call kit_libs,TT))
KIT_LEFS  = $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export KIT VT_TAGS SLOW_LIBS FAST_LIBS TYPICAL_LIBS KIT_LEFS

TILES    ?= 16
TILE_DIR ?= $(BUILD)/attn_tile
TOP_DIR  ?= $(BUILD)/sanderling_attn
TILE_RTL  = rtl/attn_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/clock_gate.v
TOP_RTL   = $(sort $(wildcard rtl/*.v))

# floorplan: utilization and the top's widths that set the tile's proportions
UTILIZATION  ?= 0.60
DIE_ASPECT   ?= 13
CHANNEL      ?= 12
CENTRE_WIDTH ?= 45
WEST_WIDTH   ?= 5
TOP_MARGIN   ?= 2
# the frozen outline, "WIDTH HEIGHT" in um; empty, it follows from synthesis
TILE_OUTLINE ?= 73.602 105.300
STRAP_PITCH  ?= 5.4
TAP_DISTANCE ?= 25

# placement
PLACE_DENSITY ?= 0.66
PLACE_SEED    ?= 1

# clock tree and repair, in ps; buffers of the first Vt
CTS_BUFFERS   ?= x4 x8 x12
CTS_MAX_SLEW  ?= 60
CTS_MAX_SKEW  ?= 30
SETUP_MARGIN  ?= 10
HOLD_MARGIN   ?= 8

# routing: capacity taken off M2 to M5 for global routing, and the setup miss
# at global route, in ps, past which a run stops before detailed routing
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_GIVE_UP    ?= 40

# ECO repairs aimed at the router's estimate of crosstalk (floorplan chapter,
# Crosstalk); 0 repairs as sign-off times
XTALK_REPAIR ?= 1

export TILES UTILIZATION DIE_ASPECT CHANNEL CENTRE_WIDTH WEST_WIDTH TOP_MARGIN \
       TILE_OUTLINE STRAP_PITCH TAP_DISTANCE PLACE_DENSITY PLACE_SEED \
       CTS_BUFFERS CTS_MAX_SLEW CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN \
       ROUTE_ADJUSTMENT ROUTE_GIVE_UP XTALK_REPAIR

xtalk_repair_files = $(if $(filter 1,$(XTALK_REPAIR)),$(XTALK_REPAIR_HOOK) $(XTALK_HOOK) $(XTALK_OFF_HOOK))
kit_settings       = $(VT_TAGS) $(KIT_LEFS) $(SLOW_LIBS) $(FAST_LIBS)
floorplan_settings = $(kit_settings) $(TILES) $(UTILIZATION) $(DIE_ASPECT) $(CHANNEL) $(CENTRE_WIDTH) \
                     $(WEST_WIDTH) $(TOP_MARGIN) $(TILE_OUTLINE) $(TAP_DISTANCE)
place_settings     = $(kit_settings) $(PLACE_DENSITY) $(PLACE_SEED)
cts_settings       = $(kit_settings) $(CTS_BUFFERS) $(CTS_MAX_SLEW) $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN)
route_settings     = $(kit_settings) $(ROUTE_ADJUSTMENT) $(ROUTE_GIVE_UP) $(SETUP_MARGIN) $(HOLD_MARGIN)

# Each stage reruns only when the content of its inputs changes. Its key file
# holds their checksums and its settings and is rewritten only when these
# differ, so a file that is touched but unchanged starts nothing.
# $(call keyed,KEY,FILES,SETTINGS)
define keyed
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: synth-tile synth-top floorplan-tile place-tile cts-tile grt-tile route-tile views-tile early-tile picture-tile FORCE
FORCE:

synth-tile: $(TILE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/floorplan.odb
place-tile: $(TILE_DIR)/report.rpt
cts-tile: $(TILE_DIR)/cts.odb
grt-tile: $(TILE_DIR)/grt.odb
route-tile: $(TILE_DIR)/final/attn_tile.gds $(TILE_DIR)/final.png
views-tile: $(TILE_DIR)/views/attn_tile.lef $(foreach corner,ss tt ff,$(TILE_DIR)/views/attn_tile_$(corner).lib)
picture-tile: $(TILE_DIR)/place.png

early-tile: $(TILE_DIR)/place.def
	$(SIGNOFF) run signoff/attn_tile.toml --early $<

# synthesis
$(TILE_DIR)/synth.key: $(TILE_RTL) constraints/attn_tile.func.sdc $(SYNTH_SCRIPT) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(VT_TAGS) $(SLOW_LIBS) $(KIT_LEFS))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.key
	$(call synth_run,attn_tile,constraints/attn_tile.func.sdc,$(TILE_DIR),$(TILE_RTL),)

$(TOP_DIR)/synth.key: $(TOP_RTL) constraints/sanderling_attn.func.sdc $(SYNTH_SCRIPT) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(TILES) $(VT_TAGS) $(SLOW_LIBS) $(KIT_LEFS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	$(call synth_run,sanderling_attn,constraints/sanderling_attn.func.sdc,$(TOP_DIR),$(TOP_RTL),attn_tile,TILES=$(TILES))

# tile layout stages, in order
tile_stage = RESULTS=$(TILE_DIR) SDC=constraints/attn_tile.func.sdc $(call pnr_run,flow/tile/$(1).tcl,$(TILE_DIR)/$(1).log)

$(TILE_DIR)/floorplan.key: $(TILE_DIR)/synth.v flow/tile/kit.tcl flow/tile/floorplan.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(floorplan_settings))

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.key
	$(call tile_stage,floorplan)

$(TILE_DIR)/pdn.key: $(TILE_DIR)/floorplan.odb flow/tile/kit.tcl flow/tile/pdn.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings) $(STRAP_PITCH))

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.key
	$(call tile_stage,pdn)

$(TILE_DIR)/scan.key: $(TILE_DIR)/pdn.odb flow/tile/kit.tcl flow/tile/scan.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings))

$(TILE_DIR)/scan.odb: $(TILE_DIR)/scan.key
	$(call tile_stage,scan)

$(TILE_DIR)/columns.key: $(TILE_DIR)/scan.odb flow/tile/kit.tcl flow/tile/columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings))

$(TILE_DIR)/columns.odb $(TILE_DIR)/columns.tsv &: $(TILE_DIR)/columns.key
	$(call tile_stage,columns)

$(TILE_DIR)/place.key: $(TILE_DIR)/columns.odb constraints/attn_tile.func.sdc flow/tile/kit.tcl \
                       flow/tile/place.tcl flow/tile/stitch.tcl flow/spares.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(place_settings))

$(TILE_DIR)/place.odb $(TILE_DIR)/place.def &: $(TILE_DIR)/place.key
	$(call tile_stage,place)

$(TILE_DIR)/report.key: $(TILE_DIR)/place.odb $(TILE_DIR)/columns.tsv constraints/attn_tile.func.sdc \
                        flow/tile/kit.tcl flow/tile/report.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(place_settings))

$(TILE_DIR)/report.rpt: $(TILE_DIR)/report.key
	$(call tile_stage,report)

$(TILE_DIR)/cts.key: $(TILE_DIR)/place.odb $(TILE_DIR)/columns.tsv constraints/attn_tile.func.sdc \
                     flow/tile/kit.tcl flow/tile/cts.tcl checks/tile_columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(cts_settings))

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.key
	$(call tile_stage,cts)

$(TILE_DIR)/grt.key: $(TILE_DIR)/cts.odb constraints/attn_tile.func.sdc flow/tile/kit.tcl flow/tile/grt.tcl \
                     $(xtalk_repair_files) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(route_settings) $(XTALK_REPAIR))

$(TILE_DIR)/grt.odb: $(TILE_DIR)/grt.key
	$(call tile_stage,grt)

$(TILE_DIR)/route.key: $(TILE_DIR)/grt.odb $(TILE_DIR)/columns.tsv constraints/attn_tile.func.sdc \
                       flow/tile/kit.tcl flow/tile/route.tcl checks/tile_columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(route_settings))

$(TILE_DIR)/route.odb: $(TILE_DIR)/route.key
	$(call tile_stage,route)

$(TILE_DIR)/eco.key: $(TILE_DIR)/route.odb $(TILE_DIR)/columns.tsv constraints/attn_tile.func.sdc \
                     flow/tile/kit.tcl flow/tile/eco.tcl checks/tile_columns.tcl $(xtalk_repair_files) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(route_settings) $(XTALK_REPAIR))

$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.key
	$(call tile_stage,eco)

# final database, netlist, DEF and parasitics, with the lane-column report
$(TILE_DIR)/final.key: $(TILE_DIR)/eco.odb $(TILE_DIR)/columns.tsv constraints/attn_tile.func.sdc \
                       flow/tile/kit.tcl flow/tile/final.tcl checks/tile_columns.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings))

$(TILE_DIR)/final/attn_tile.def $(TILE_DIR)/final/attn_tile.v $(TILE_DIR)/final/attn_tile.odb \
$(foreach corner,ss tt ff,$(TILE_DIR)/final/attn_tile_$(corner).spef) &: $(TILE_DIR)/final.key
	@mkdir -p $(TILE_DIR)/final
	$(call tile_stage,final)

$(TILE_DIR)/final/attn_tile.gds: $(TILE_DIR)/final/attn_tile.def flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $< $@ > $(TILE_DIR)/gds.log 2>&1 \
	    || { tail $(TILE_DIR)/gds.log; exit 1; }

$(TILE_DIR)/final.png: $(TILE_DIR)/final/attn_tile.def $(TILE_DIR)/columns.tsv flow/tile/final_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TILE_DIR) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    flow/tile/final_picture.tcl > $(TILE_DIR)/final_picture.log 2>&1

# the table of the tile's spares, a hand-off view
$(TILE_DIR)/final/attn_tile_spares.tsv: $(TILE_DIR)/final/attn_tile.odb flow/spare_view.tcl flow/spare_table.tcl
	DATABASE=$< SPARE_TABLE=$@ $(call pnr_run,flow/spare_view.tcl,$(TILE_DIR)/spare_table.log)

# views for the top, one corner a session
$(TILE_DIR)/views/attn_tile_%.lib: $(TILE_DIR)/final/attn_tile.def constraints/attn_tile.func.sdc flow/tile/views.tcl
	@mkdir -p $(TILE_DIR)/views
	RESULTS=$(TILE_DIR) SDC=constraints/attn_tile.func.sdc CORNER=$* \
	    $(call pnr_run,flow/tile/views.tcl,$(TILE_DIR)/views/attn_tile_$*.log)

$(TILE_DIR)/views/attn_tile.lef: $(TILE_DIR)/views/attn_tile_tt.lib

$(TILE_DIR)/place.png: $(TILE_DIR)/place.def $(TILE_DIR)/columns.tsv flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TILE_DIR) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/tile/picture.tcl \
	    > $(TILE_DIR)/picture.log 2>&1

# placed netlist against the RTL
.PHONY: equiv-tile
$(TILE_DIR)/place.v: $(TILE_DIR)/place.odb flow/tile/netlist.tcl
	RESULTS=$(TILE_DIR) STAGE=place $(call pnr_run,flow/tile/netlist.tcl,$(TILE_DIR)/netlist.log)

equiv-tile: $(TILE_DIR)/place.v
	$(call equiv_run,attn_tile,$(TILE_DIR)/place.v,$(TILE_RTL),$(TILE_DIR)/stages,$(BUILD)/equiv/attn_tile)
