# patched sources, the ECO's sign-off run and the checks' own folder
ECO_SOURCE_DIR      ?= $(BUILD)/eco/source
ECO_OUT             ?= $(BUILD)/signoff-eco
ECO_FUNCTION_CHECKS ?= $(ECO_DIR)/checks-function

# registers of the pass error flag in the ECO's netlist, and the input of the
# merge register that the flag joins
ECO_FLAG_FLOPS ?= spare_c11r3_flop_0 spare_c11r3_flop_1 spare_c10r1_flop_0
ECO_FLAG_PINS  ?= u_centre.u_unload.merged[61]$$_DFF_P_/D

.PHONY: eco-checks eco-cells eco-scan eco-reset eco-reset-top eco-reset-top-netlist eco-parasitics \
        eco-flat-timing eco-views-top eco-views eco-views-timing eco-ir eco-slvt eco-columns eco-power eco-crosstalk

# the timer sessions of about 8 GB first, so that the short checks fill the
# slots beside them
eco-checks: eco-flat-timing eco-views-timing eco-power eco-scan eco-reset eco-views eco-crosstalk eco-slvt eco-ir \
            eco-columns check-spares-eco-top

# The checks read the layouts and never make them. Each sub-make takes them
# as old files (-o), so that no check can start the ECO stage or a level's
# back end, and what is made from them here is removed before it is made
# again. make signoff runs the ECO stage first.
eco_layouts = $(eco_top_outputs) $(ECO_TOP_DIR)/sanderling_attn.gds $(ECO_TOP_DIR)/spares_used.tsv $(eco_tile_outputs) \
    $(addprefix $(TILE_DIR)/final/attn_tile,.v .odb .def .gds _ss.spef _tt.spef _ff.spef) \
    $(TILE_VIEW_FILES) $(TILE_VIEWS)/attn_tile_tt.lib
eco_make = $(MAKE) $(addprefix -o ,$(eco_layouts))

eco_cells = $(foreach vt,$(VT_TAGS),$(ECO_FUNCTION_CHECKS)/cells/$(vt).v)

eco-cells:
	$(MAKE) $(eco_cells) CHECKS_DIR=$(ECO_FUNCTION_CHECKS)

# scan flush through every chain, the taken spare flops included
eco-scan: eco-cells
	$(eco_make) scan-shift-top CHECKS_DIR=$(ECO_FUNCTION_CHECKS) CHECKS_TILE_STAGE=final \
	    SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v

# four-state reset
# The patched bench probes the flag's registers by name when the file list
# starts with a file that defines PASS_ERROR_PROBE_RTL or _NETLIST, since a
# name that the design lacks stops elaboration. Every run must say that it
# probed them.
eco_reset_dir    = $(ECO_FUNCTION_CHECKS)/reset
eco_reset_bench  = $(ECO_SOURCE_DIR)/tb/reset_top_tb.sv
eco_rtl          = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(TOP_RTL)) $(ECO_SOURCE_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v
eco_top_only_rtl = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(TOP_ONLY_RTL))
eco_tile_netlist = $(TILE_DIR)/final/attn_tile.v

# $(call eco_reset_run,NAME,PROBE,FILES,PLUSARGS)
define eco_reset_run
$(call reset_run,$(1),reset_top_tb,$(eco_reset_dir)/probe_$(2).sv $(3) $(eco_reset_bench),$(4))
	grep -q "^pass error flags probed" $(eco_reset_dir)/$(1).log || { echo "$(1): the flags were not probed"; exit 1; }
endef

eco-reset: eco-reset-top eco-reset-top-netlist

eco-reset-top eco-reset-top-netlist: RESET_LOGS = $(eco_reset_dir)

# the patched RTL, its tiles as RTL and as the base's netlist
eco-reset-top: eco-cells
	@mkdir -p $(eco_reset_dir)
	printf '%s\n' '`define PASS_ERROR_PROBE_RTL' > $(eco_reset_dir)/probe_rtl.sv
	$(call eco_reset_run,reset_top_rtl_idle,rtl,$(eco_rtl),+idle=64)
	$(call eco_reset_run,reset_top_rtl_busy,rtl,$(eco_rtl),+idle=0)
	$(call eco_reset_run,reset_top_tiles_idle,rtl,$(eco_top_only_rtl) $(eco_cells) $(eco_tile_netlist),+idle=64)
	$(call eco_reset_run,reset_top_tiles_busy,rtl,$(eco_top_only_rtl) $(eco_cells) $(eco_tile_netlist),+idle=0)

eco-reset-top-netlist: eco-cells
	@mkdir -p $(eco_reset_dir)
	printf '%s\n' '`define PASS_ERROR_PROBE_NETLIST' > $(eco_reset_dir)/probe_netlist.sv
	$(call eco_reset_run,reset_top_netlist_idle,netlist,$(eco_cells) $(eco_tile_netlist) $(ECO_TOP_DIR)/sanderling_attn.v,+idle=64)
	$(call eco_reset_run,reset_top_netlist_busy,netlist,$(eco_cells) $(eco_tile_netlist) $(ECO_TOP_DIR)/sanderling_attn.v,+idle=0)

# flat timing of the ECO's netlist and SPEF with the base tile's
eco_flat = CHECKS_TILE_STAGE=final FLAT_CLOCK_TREE=1 CHECKS_DIR=$(ECO_FUNCTION_CHECKS)/routed \
    FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v \
    FLAT_TOP_SPEF_ss=$(ECO_TOP_DIR)/sanderling_attn.spef FLAT_TOP_SPEF_ff=$(ECO_TOP_DIR)/sanderling_attn.spef

# both levels' SPEF joined at the tile pins, shared by flat timing and the
# views' timing
eco-parasitics:
	rm -f $(ECO_FUNCTION_CHECKS)/routed/joined_*.spef
	$(eco_make) $(foreach corner,ss ff,$(ECO_FUNCTION_CHECKS)/routed/joined_top_$(corner).spef) $(eco_flat)

# worst setup and hold paths into and out of each flag register and into the
# merge register's bit 61, in their own timer sessions on the same files
define eco_named_paths_script
foreach lib $$env(CORNER_LIBS) {
    read_liberty $$lib
}
read_verilog $$env(TILE_NETLIST)
read_verilog $$env(TOP_NETLIST)
link_design sanderling_attn

set ::clock_tree_built 1
read_sdc $$env(SDC)
if {$$env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

foreach tile [get_cells -filter "ref_name == attn_tile" *] {
    read_spef -path [get_full_name $$tile] $$env(TILE_SPEF)
}
read_spef $$env(TOP_SPEF)

proc escaped {name} {
    string map {[ \\[ ] \\]} $$name
}

set points {}
foreach flop $$env(FLOPS) {
    set cell [get_cells -quiet [escaped $$flop]]
    if {[llength $$cell] != 1} {
        error "no register $$flop in $$env(TOP_NETLIST)"
    }
    lappend points "into $$flop/D" [list -to [get_pins [escaped $$flop]/D]] "out of $$flop" [list -from $$cell]
}
foreach name $$env(PINS) {
    set pin [get_pins -quiet [escaped $$name]]
    if {[llength $$pin] != 1} {
        error "no pin $$name in $$env(TOP_NETLIST)"
    }
    lappend points "into $$name" [list -to $$pin]
}

# Paths that end at a scan input are left out, since every flop of the top
# has a scan hop and the lines are to give the ECO's own logic.
set report [open $$env(REPORT) w]
set paths [open $$env(PATHS) w]
set misses 0
foreach {delay check} {max setup min hold} {
    foreach {label range} $$points {
        set found {}
        foreach end [find_timing_paths -path_delay $$delay {*}$$range -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
            if {![regexp {/(SI|SE)$$} [get_full_name [get_property $$end endpoint]]]} {
                set found $$end
                break
            }
        }
        if {$$found eq ""} {
            puts $$report "MISS $$check $$label: no path"
            incr misses
            continue
        }
        set endpoint [get_property $$found endpoint]
        set start [get_full_name [get_property $$found startpoint]]
        set slack [get_property $$found slack]
        puts $$report [format "%s %s: worst slack %.1f ps, from %s to %s" $$check $$label $$slack $$start [get_full_name $$endpoint]]
        if {[lindex $$range 0] eq "-from"} {
            lappend range -to $$endpoint
        }
        with_output_to_variable text [list report_checks -path_delay $$delay {*}$$range -format full_clock_expanded -digits 1]
        puts $$paths "$$check $$label\n$$text"
    }
}
puts $$report "named paths $$env(MODE) $$env(CORNER): [expr {$$misses ? "$$misses misses" : "pass"}]"
close $$report
close $$paths
endef

$(ECO_FUNCTION_CHECKS):
	mkdir -p $@

$(ECO_FUNCTION_CHECKS)/named_paths.tcl: eco/checks.mk | $(ECO_FUNCTION_CHECKS)
	$(file >$@,$(eco_named_paths_script))

eco_named_reports = $(foreach run,$(flat_runs),$(ECO_FUNCTION_CHECKS)/routed/named_$(run).rpt)

$(ECO_FUNCTION_CHECKS)/routed/named_%.rpt: $(ECO_FUNCTION_CHECKS)/named_paths.tcl eco-parasitics FORCE
	MODE=$(flat_mode) CORNER=$(flat_corner) SDC=constraints/sanderling_attn.$(flat_mode).sdc \
	    CORNER_LIBS="$(if $(filter ss,$(flat_corner)),$(SLOW_LIBS),$(FAST_LIBS))" \
	    TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v TILE_NETLIST=$(eco_tile_netlist) \
	    TOP_SPEF=$(@D)/joined_top_$(flat_corner).spef TILE_SPEF=$(@D)/joined_tile_$(flat_corner).spef \
	    FLOPS='$(ECO_FLAG_FLOPS)' PINS='$(ECO_FLAG_PINS)' REPORT=$@ PATHS=$(basename $@).paths \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

eco-flat-timing: eco-parasitics $(eco_named_reports)
	$(eco_make) flat-timing $(eco_flat)
	cat $(eco_named_reports)
	! grep -q "^MISS" $(eco_named_reports)

# hand-off views of the ECO'd top, made by the base's rules from a folder
# whose layout is the ECO's
eco_views_top = $(ECO_FUNCTION_CHECKS)/top
eco_views     = $(eco_views_top)/views

eco-views-top:
	rm -rf $(eco_views)
	@mkdir -p $(eco_views_top)
	ln -sfn $(abspath $(ECO_TOP_DIR)/sanderling_attn.odb) $(eco_views_top)/route.odb
	ln -sfn $(abspath $(ECO_TOP_DIR)/sanderling_attn.spef) $(eco_views_top)/route.spef
	ln -sfn $(abspath $(ECO_TOP_DIR)/final.summary) $(eco_views_top)/final.summary
	$(eco_make) -o $(eco_views_top)/final.summary views-top TOP_DIR=$(eco_views_top)

eco-views: eco-views-top
	$(eco_make) check-views VIEWS_OUT=$(ECO_FUNCTION_CHECKS)/views VIEWS_LEF=$(eco_views)/sanderling_attn.lef \
	    VIEWS_GDS=$(ECO_TOP_DIR)/sanderling_attn.gds VIEWS_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v \
	    VIEWS_LIBS="$(foreach corner,ss tt ff,$(eco_views)/sanderling_attn_$(corner).lib)"

# the top's models and the tile's port budgets against flat timing
eco-views-timing: eco-parasitics eco-views-top
	$(eco_make) views-timing $(eco_flat) VIEWS_MODEL_DIR=$(eco_views)

eco-ir:
	$(MAKE) check-ir-sum IR_TOP_REPORT=$(ECO_OUT)/sanderling_attn/report.json

eco-slvt:
	$(eco_make) check-slvt CHECKS_DIR=$(ECO_FUNCTION_CHECKS) CHECKS_TILE_STAGE=final \
	    SLVT_TOP_DATABASE=$(ECO_TOP_DIR)/sanderling_attn.odb

# lane columns after the tile's own rehearsal, the last ECO of the tile
eco-columns:
	$(eco_make) rehearsal-columns

# workload power at TT from the patched bench, on the ECO's netlist and SPEF
eco-power:
	$(eco_make) power-workload POWER_DIR=$(ECO_FUNCTION_CHECKS)/power \
	    POWER_TOP_NETLIST=$(ECO_TOP_DIR)/sanderling_attn.v POWER_TOP_SPEF=$(ECO_TOP_DIR)/sanderling_attn.spef \
	    ENGINE_SOURCES="$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.v)) $(addprefix $(ECO_SOURCE_DIR)/tb/,cells/ICGx1_ASAP7_75t_R.v attn_ref_pkg.sv engine_tb.sv)" \
	    power_bench="$(addprefix $(ECO_SOURCE_DIR)/tb/,attn_ref_pkg.sv engine_tb.sv)"

# The router's estimate of crosstalk in both modes. The ECO moves no cell, so
# the base's list of planned repeaters holds.
eco-crosstalk:
	$(eco_make) $(foreach mode,func shift,$(ECO_FUNCTION_CHECKS)/crosstalk/top_$(mode)/bus_crosstalk.rpt) \
	    CROSSTALK_DIR=$(ECO_FUNCTION_CHECKS)/crosstalk CROSSTALK_DATABASE=$(ECO_TOP_DIR)/sanderling_attn.odb \
	    CROSSTALK_REPEATERS=$(TOP_DIR)/repeaters.tsv
