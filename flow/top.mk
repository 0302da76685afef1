# tile views: the routed ones once they exist, until then a stand-in written
# from the placed tile
TILE_VIEWS  ?= $(if $(wildcard $(TILE_DIR)/views/attn_tile_ss.lib),$(TILE_DIR)/views,$(TOP_DIR)/tile_stand_in)
TILE_LEF     = $(TILE_VIEWS)/attn_tile.lef
TILE_LIB_SS  = $(TILE_VIEWS)/attn_tile_ss.lib
TILE_LIB_FF  = $(TILE_VIEWS)/attn_tile_ff.lib
TILE_VIEW_FILES = $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
TILE_GDS    ?= $(TILE_DIR)/final/attn_tile.gds
TYPICAL_LIBS = $(strip $(call kit_libs,TT))
STAND_IN     = $(TOP_DIR)/tile_stand_in

# The tile's routed views are read here, never made: they count in the keys
# alone, so that no rule of the top starts the tile's back end. The stand-in,
# when it serves, is made from the placed tile before the floorplan.
tile_inputs = $(TILE_VIEW_FILES)
stand_in_needed = $(if $(filter $(STAND_IN),$(TILE_VIEWS)),$(STAND_IN)/attn_tile.lef $(foreach corner,ss tt ff,$(STAND_IN)/attn_tile_$(corner).lib))

# placement: nets longer than this, in um, or at a tile pin keep to M4 to M7
BUS_LENGTH ?= 100

# Planned repeaters (floorplan chapter, Repeaters): a BUFx4 in every channel
# that a long bus passes, since with a reach of two channels the placement
# estimates broke the slew limit on 1,557 segments. The return and merge
# buses into the centre are spread over the core's height in steps of 149
# rows, which is prime to the 386 rows, so each row takes at most one.
TOP_REPEATERS   ?= 1
REPEATER_CELL   ?= BUFx4_ASAP7_75t_L
REPEATER_REACH  ?= 100
REPEATER_SPREAD ?= 149

# The ECO on the routed top repairs setup and hold up to these margins, in ps.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN  ?= 10
# clock slew at the registers at SS past which the ECO sizes up a leaf's
# buffer: the limit is 60 ps at TT, and a routed leaf gave 74.8 ps at SS
# for 60.8 ps at TT
ECO_CLOCK_SLEW   ?= 70

# detailed route: seconds after which a route that does not close is stopped
ROUTE_TIME_LIMIT ?= 3600

.PHONY: views-top picture-route-top final-top gds-top route-top grt-top cts-top report-top tile-stand-in floorplan-top pdn-top scan-top place-top early-top picture-top check-top-floorplan

tile-stand-in: $(STAND_IN)/attn_tile.lef $(STAND_IN)/attn_tile_ss.lib $(STAND_IN)/attn_tile_tt.lib $(STAND_IN)/attn_tile_ff.lib
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
scan-top: $(TOP_DIR)/scan.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/place.png

# stand-in views of the placed tile; the model is written without the
# driving cell, which would otherwise count in every arc
$(STAND_IN)/abstract.key: flow/top/abstract.tcl $(TILE_DIR)/place.odb FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(KIT_LEFS))

$(STAND_IN)/attn_tile.lef: $(STAND_IN)/abstract.key
	TILE_DATABASE=$(TILE_DIR)/place.odb STAND_IN=$(STAND_IN) $(call pnr_run,flow/top/abstract.tcl,$(STAND_IN)/abstract.log)

$(STAND_IN)/attn_tile.func.sdc: constraints/attn_tile.func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(STAND_IN)/model.key: $(STAND_IN)/attn_tile.func.sdc flow/top/model.tcl $(TILE_DIR)/place.odb FORCE
	$(call keyed,$@,$(filter-out FORCE,$^),$(kit_settings) $(TYPICAL_LIBS))

stand_in_model = CORNER=$(1) CORNER_LIBS="$(2)" TILE_DATABASE=$(TILE_DIR)/place.odb \
    TILE_SDC=$(STAND_IN)/attn_tile.func.sdc STAND_IN=$(STAND_IN) \
    $(call pnr_run,flow/top/model.tcl,$(STAND_IN)/model_$(1).log)

$(STAND_IN)/attn_tile_ss.lib: $(STAND_IN)/model.key
	$(call stand_in_model,ss,$(SLOW_LIBS))

$(STAND_IN)/attn_tile_tt.lib: $(STAND_IN)/model.key
	$(call stand_in_model,tt,$(TYPICAL_LIBS))

$(STAND_IN)/attn_tile_ff.lib: $(STAND_IN)/model.key
	$(call stand_in_model,ff,$(FAST_LIBS))

# top layout stages, in order
top_stage = RESULTS=$(TOP_DIR) BUS_LENGTH=$(BUS_LENGTH) TOP_REPEATERS=$(TOP_REPEATERS) REPEATER_CELL=$(REPEATER_CELL) \
    REPEATER_REACH=$(REPEATER_REACH) REPEATER_SPREAD=$(REPEATER_SPREAD) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) SDC=constraints/sanderling_attn.func.sdc TILE_LEF=$(TILE_LEF) \
    TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) $(call pnr_run,flow/top/$(1).tcl,$(TOP_DIR)/$(1).log)

$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.v flow/top/kit.tcl flow/top/floorplan.tcl $(stand_in_needed) FORCE
	$(call keyed,$@,$(filter-out FORCE $(stand_in_needed),$^) $(tile_inputs),$(floorplan_settings))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key
	$(call top_stage,floorplan)

$(TOP_DIR)/pdn.key: $(TOP_DIR)/floorplan.odb flow/top/kit.tcl flow/top/pdn.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.key
	$(call top_stage,pdn)

$(TOP_DIR)/scan.key: $(TOP_DIR)/pdn.odb flow/top/kit.tcl flow/top/scan.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.key
	$(call top_stage,scan)

# planned repeaters on the long buses, placed with the stage registers
# before timed placement (floorplan chapter, Repeaters)
$(TOP_DIR)/repeaters.key: $(TOP_DIR)/scan.odb flow/top/kit.tcl flow/top/repeaters.tcl flow/top/stages.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings) $(REPEATER_CELL) $(REPEATER_REACH) $(REPEATER_SPREAD))

$(TOP_DIR)/repeaters.odb: $(TOP_DIR)/repeaters.key
	$(call top_stage,repeaters)

place_input = $(if $(filter 1,$(TOP_REPEATERS)),$(TOP_DIR)/repeaters.odb $(PNR_HOOK),$(TOP_DIR)/scan.odb)

$(TOP_DIR)/place.key: $(place_input) constraints/sanderling_attn.func.sdc flow/top/kit.tcl \
                      flow/top/place.tcl flow/top/stages.tcl flow/top/stitch.tcl flow/spares.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(place_settings) $(BUS_LENGTH) $(TOP_REPEATERS))

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.key
	$(call top_stage,place)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP_DIR) TILE_LEF=$(TILE_LEF) KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	    -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

picture-route-top: $(TOP_DIR)/route.png

$(TOP_DIR)/route.png: $(TOP_DIR)/route.def flow/top/route_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP_DIR) TILE_LEF=$(TILE_LEF) KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	    -exit flow/top/route_picture.tcl > $(TOP_DIR)/route_picture.log 2>&1

early-top: $(TOP_DIR)/place.def
	$(SIGNOFF) run signoff/sanderling_attn.toml --early $< -D tile_views=$(TILE_VIEWS) --out $(BUILD)/signoff-top-early

# the placed top against its floorplan and scan targets
check-top-floorplan: $(TOP_DIR)/place.odb
	DATABASE=$< FLOW_DIR=flow/top CHAINS=8 ASPECT_TOLERANCE=0.3 TILE_HALO=1 UTILIZATION_LIMIT=70 \
	    $(call pnr_run,checks/top_floorplan.tcl,$(TOP_DIR)/check_floorplan.log) || { grep MISS $(TOP_DIR)/check_floorplan.log; exit 1; }
	grep -v "^read\|^\[" $(TOP_DIR)/check_floorplan.log

report-top: $(TOP_DIR)/report.rpt

$(TOP_DIR)/report.key: $(TOP_DIR)/place.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl flow/top/report.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(place_settings))

$(TOP_DIR)/report.rpt: $(TOP_DIR)/report.key
	$(call top_stage,report)

cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.key: $(TOP_DIR)/place.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl \
                    flow/top/cts.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(cts_settings))

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.key
	$(call top_stage,cts)

grt-top: $(TOP_DIR)/grt.odb

$(TOP_DIR)/grt.key: $(TOP_DIR)/cts.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl $(PNR_HOOK) \
                    flow/top/grt.tcl $(xtalk_repair_files) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(cts_settings) $(XTALK_REPAIR))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.key
	$(call top_stage,grt)

route-top: $(TOP_DIR)/route.odb

$(TOP_DIR)/detail_route.key: $(TOP_DIR)/grt.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl \
                             flow/top/route.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings) $(ROUTE_TIME_LIMIT))

$(TOP_DIR)/detail_route.odb: $(TOP_DIR)/detail_route.key
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(call top_stage,route)

# the routed top after its ECO, the database that later steps read
$(TOP_DIR)/route.key: $(TOP_DIR)/detail_route.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl \
                      flow/top/eco.tcl $(xtalk_repair_files) FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(XTALK_REPAIR))

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.key
	$(call top_stage,eco)

# the top's GDS with the tiles' own layout merged in
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/gds.key: $(TOP_DIR)/route.def flow/top/gds.py FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(TILE_LEF) $(TILE_GDS),$(kit_settings))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.key
	$(PYTHON_EXE) flow/top/gds.py $(KIT)/KLayout/asap7.lyt '$(KIT_LEFS) $(TILE_LEF)' \
	    '$(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)' $(TILE_GDS) $(TOP_DIR)/route.def $@ \
	    > $(TOP_DIR)/gds.log 2>&1 || { tail $(TOP_DIR)/gds.log; exit 1; }

# timing of the routed top on extracted wires
final-top: $(TOP_DIR)/final.summary

$(TOP_DIR)/final.key: $(TOP_DIR)/route.odb constraints/sanderling_attn.func.sdc flow/top/kit.tcl \
                      flow/top/final.tcl FORCE
	$(call keyed,$@,$(filter-out FORCE,$^) $(tile_inputs),$(kit_settings))

$(TOP_DIR)/final.summary: $(TOP_DIR)/final.key
	$(call top_stage,final)

# the table of the top's spares, a hand-off view
$(TOP_DIR)/sanderling_attn_spares.tsv: $(TOP_DIR)/route.odb flow/spare_view.tcl flow/spare_table.tcl
	DATABASE=$< SPARE_TABLE=$@ TILE_LEF=$(TILE_LEF) $(call pnr_run,flow/spare_view.tcl,$(TOP_DIR)/spare_table.log)

# views of the routed top, one corner a session
views-top: $(TOP_DIR)/views/sanderling_attn.lef $(foreach corner,ss tt ff,$(TOP_DIR)/views/sanderling_attn_$(corner).lib)

$(TOP_DIR)/views/sanderling_attn_%.lib: $(TOP_DIR)/final.summary constraints/sanderling_attn.func.sdc flow/top/views.tcl $(PNR_VIEWS_HOOK)
	@mkdir -p $(TOP_DIR)/views
	RESULTS=$(TOP_DIR) SDC=constraints/sanderling_attn.func.sdc CORNER=$* TILE_LEF=$(TILE_LEF) \
	    TILE_LIB=$(TILE_VIEWS)/attn_tile_$*.lib $(call pnr_run,flow/top/views.tcl,$(TOP_DIR)/views/sanderling_attn_$*.log)

$(TOP_DIR)/views/sanderling_attn.lef: $(TOP_DIR)/views/sanderling_attn_tt.lib

# the routed top's clock tree at the typical corner: slew at the registers,
# the port registers' skew about the mean arrival, and the tile clock pins
TILE_INSERTION_TT ?= 140 to 176
CLOCK_SLEW_LIMIT ?= 60
.PHONY: clock-top
clock-top: $(TOP_DIR)/clock_tt.rpt

$(TOP_DIR)/clock_tt.rpt: $(TOP_DIR)/final.summary checks/clock_tree.tcl
	CORNER_LIBS="$(TYPICAL_LIBS)" TILE_LIB=$(TILE_VIEWS)/attn_tile_tt.lib DATABASE=$(TOP_DIR)/route.odb \
	    SDC=constraints/sanderling_attn.func.sdc SPEF=$(TOP_DIR)/route.spef SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) PORT_SKEW_LIMIT=47 \
	    TILE_INSERTION="$(TILE_INSERTION_TT)" $(call pnr_run,checks/clock_tree.tcl,$(TOP_DIR)/clock_tt.log) \
	    ; status=$$?; grep -v "^\[\|^read\|^$$" $(TOP_DIR)/clock_tt.log > $@; cat $@; exit $$status

# the flow's own static drop analysis of the routed top, fed on the M9 straps,
# with the instance powers of a sign-off run's ir step; draws the drop map
IR_POWERS ?= $(BUILD)/signoff/sanderling_attn/ir/VSS.tcl
.PHONY: ir-map-top
ir-map-top: $(TOP_DIR)/route.def flow/top/ir_map.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP_DIR) DATABASE=$(TOP_DIR)/route.def TILE_LEF=$(TILE_LEF) \
	    POWERS=$(IR_POWERS) SUPPLY_VOLTAGE=0.7 MAPS=$(TOP_DIR)/ir.png \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/top/ir_map.tcl > $(TOP_DIR)/ir_map.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/ir_map.log; exit 1; }
	grep -i "drop" $(TOP_DIR)/ir_map.log | tail -4

# the pictures of the documents, scaled from the routed layouts' own; the
# drop map comes from make ir-map-top
.PHONY: figures
figures: $(TILE_DIR)/final.png $(TOP_DIR)/route.png $(TOP_DIR)/ir.png
	convert $(TILE_DIR)/final.png -resize 480x doc/figures/tile_route.png
	convert $(TOP_DIR)/route.png -resize 1600x doc/figures/top_route.png
	convert $(TOP_DIR)/route_west.png -resize 750x doc/figures/top_route_west.png
	convert $(TOP_DIR)/route_repeaters.png -resize 900x doc/figures/top_repeaters.png
	convert $(TOP_DIR)/ir.png -resize 2400x doc/figures/top_ir.png
