CHECKS_DIR ?= $(BUILD)/checks

# the tile's netlist, database and parasitics: place, or final once routed
CHECKS_TILE_STAGE ?= place
checks_tile_final     = $(filter final,$(CHECKS_TILE_STAGE))
CHECKS_TILE_NETLIST   = $(if $(checks_tile_final),$(TILE_DIR)/final/attn_tile.v,$(TILE_DIR)/place.v)
CHECKS_TILE_DATABASE  = $(if $(checks_tile_final),$(TILE_DIR)/final/attn_tile.odb,$(TILE_DIR)/place.odb)

.PHONY: scan-tile scan-shift-tile scan-shift-top reset-tile reset-top reset-top-netlist check-slvt

# cell models
# The kit ships models for RVT alone, so each Vt gets a run-time copy. Each
# flop output gets 10 ps, so that zero-delay clock buffers and gates can't
# race the next flop of a chain.
CELL_MODELS = $(KIT)/verilog/stdcell
check_cells = $(foreach vt,$(VT_TAGS),$(CHECKS_DIR)/cells/$(vt).v)

$(CHECKS_DIR)/cells/%.v: $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(dir $@)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.01 (\2);/' $$model; \
	done > $@

# scan shift
# The tile's chains follow its stitching rule, which cuts the flops in place
# order into four runs of nearly equal length. The top's chain lengths are
# measured, and each must be within twice the mean, with every flop in one.
SCAN_TILE_NETLIST ?= $(CHECKS_TILE_NETLIST)
SCAN_TOP_NETLIST  ?= $(CHECKS_DIR)/sanderling_attn_place.v

scan-tile: scan-shift-tile

scan-shift-tile: $(SCAN_TILE_NETLIST) tb/scan_flush.sv tb/scan_tile_tb.sv checks/sequential_cells.py $(check_cells)
	@mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(check_cells) $(SCAN_TILE_NETLIST) tb/scan_flush.sv tb/scan_tile_tb.sv > $(CHECKS_DIR)/scan_tile.f
	$(PYTHON_EXE) checks/sequential_cells.py attn_tile $(SCAN_TILE_NETLIST) \
	    --liberty $(SLOW_LIBS) --lef $(KIT_LEFS) > $(CHECKS_DIR)/scan_tile.cells
	cat $(CHECKS_DIR)/scan_tile.cells
	flops=$$(sed -n 's/^chain flops //p' $(CHECKS_DIR)/scan_tile.cells); \
	lengths=$$(for chain in 0 1 2 3; do echo "+length$$chain=$$(( (chain + 1) * flops / 4 - chain * flops / 4 ))"; done); \
	$(call sim_run,$(CHECKS_DIR)/scan_tile.f,scan_tile_tb,1,+flops=$$flops $$lengths) > $(CHECKS_DIR)/scan_tile.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/scan_tile.log; exit 1; }
	grep "^chain\|^SCAN" $(CHECKS_DIR)/scan_tile.log
	grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_tile.log

$(CHECKS_DIR)/sanderling_attn_place.v: $(TOP_DIR)/place.odb
	@mkdir -p $(CHECKS_DIR)
	printf '%s\n' "read_db $<" "write_verilog $@" > $(CHECKS_DIR)/top_netlist.tcl
	$(call pnr_run,$(CHECKS_DIR)/top_netlist.tcl,$(CHECKS_DIR)/top_netlist.log)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) tb/scan_flush.sv tb/scan_top_tb.sv checks/sequential_cells.py $(check_cells)
	@mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(check_cells) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan_flush.sv tb/scan_top_tb.sv > $(CHECKS_DIR)/scan_top.f
	$(PYTHON_EXE) checks/sequential_cells.py sanderling_attn $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	    --liberty $(SLOW_LIBS) --lef $(KIT_LEFS) > $(CHECKS_DIR)/scan_top.cells
	cat $(CHECKS_DIR)/scan_top.cells
	flops=$$(sed -n 's/^chain flops //p' $(CHECKS_DIR)/scan_top.cells); \
	$(call sim_run,$(CHECKS_DIR)/scan_top.f,scan_top_tb,1,+flops=$$flops +longest=$$(( flops / 4 ))) > $(CHECKS_DIR)/scan_top.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/scan_top.log; exit 1; }
	grep "^chain\|^SCAN" $(CHECKS_DIR)/scan_top.log
	grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_top.log

# four-state reset
# RESET_ARGS=+reset_cycles=0 runs without reset, and RESET_REMOVE=FILE:LINE
# (see tb/bench.mk) on a copy of the RTL without one reset, to see the checks
# fail. A copy runs the RTL alone.
RESET_ARGS ?=
RESET_TILE_NETLIST ?= $(CHECKS_TILE_NETLIST)
RESET_LOGS = $(if $(RESET_REMOVE),$(REMOVED_RTL),$(CHECKS_DIR))
RESET_TILE_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(TILE_RTL))
RESET_TOP_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(TOP_RTL))
TOP_ONLY_RTL = $(filter-out $(TILE_RTL),$(TOP_RTL)) rtl/clock_gate.v

# $(call reset_run,NAME,TOP,FILES,PLUSARGS)
define reset_run
	@mkdir -p $(RESET_LOGS)
	printf '%s\n' $(3) > $(RESET_LOGS)/$(1).f
	$(call sim_run,$(RESET_LOGS)/$(1).f,$(2),1,$(4) $(RESET_ARGS)) > $(RESET_LOGS)/$(1).log 2>&1 \
	    || { grep -v '^ *Time:' $(RESET_LOGS)/$(1).log | tail -20; exit 1; }
	grep -q "^RESET PASS" $(RESET_LOGS)/$(1).log
	@echo "$(1): $$(grep -v '^ *Time:' $(RESET_LOGS)/$(1).log | grep -v warning | tr '\n' ' ')"
endef

reset-tile: $(RESET_TILE_RTL) $(if $(RESET_REMOVE),,$(RESET_TILE_NETLIST) $(check_cells)) tb/reset_tile_tb.sv
	$(call reset_run,reset_tile_rtl,reset_tile_tb,$(RESET_TILE_RTL) tb/cells/ICGx1_ASAP7_75t_R.v tb/reset_tile_tb.sv,)
	$(if $(RESET_REMOVE),,$(call reset_run,reset_tile_netlist,reset_tile_tb,$(check_cells) $(RESET_TILE_NETLIST) tb/reset_tile_tb.sv,))

# the top with every tile as RTL and as netlist, idle before the pass and busy at once
reset-top: $(RESET_TOP_RTL) $(if $(RESET_REMOVE),,$(RESET_TILE_NETLIST) $(check_cells)) tb/reset_top_tb.sv
	$(call reset_run,reset_top_rtl_idle,reset_top_tb,$(RESET_TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.v tb/reset_top_tb.sv,+idle=64)
	$(call reset_run,reset_top_rtl_busy,reset_top_tb,$(RESET_TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.v tb/reset_top_tb.sv,+idle=0)
	$(if $(RESET_REMOVE),,$(call reset_run,reset_top_tiles_idle,reset_top_tb,$(TOP_ONLY_RTL) $(check_cells) $(RESET_TILE_NETLIST) tb/reset_top_tb.sv,+idle=64))
	$(if $(RESET_REMOVE),,$(call reset_run,reset_top_tiles_busy,reset_top_tb,$(TOP_ONLY_RTL) $(check_cells) $(RESET_TILE_NETLIST) tb/reset_top_tb.sv,+idle=0))

# the top's own netlist with the tile's
RESET_TOP_NETLIST ?= $(CHECKS_DIR)/sanderling_attn_place.v

reset-top-netlist: $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) tb/reset_top_tb.sv $(check_cells)
	$(call reset_run,reset_top_netlist_idle,reset_top_tb,$(check_cells) $(RESET_TILE_NETLIST) $(RESET_TOP_NETLIST) tb/reset_top_tb.sv,+idle=64)
	$(call reset_run,reset_top_netlist_busy,reset_top_tb,$(check_cells) $(RESET_TILE_NETLIST) $(RESET_TOP_NETLIST) tb/reset_top_tb.sv,+idle=0)

# SLVT share of all cells, the specification's target
SLVT_LIMIT ?= 28
SLVT_TILE_DATABASE ?= $(CHECKS_TILE_DATABASE)
SLVT_TOP_DATABASE  ?= $(TOP_DIR)/place.odb

check-slvt: $(SLVT_TILE_DATABASE) $(SLVT_TOP_DATABASE) checks/slvt_share.tcl
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/slvt_tile.counts
	DESIGN=attn_tile DATABASE=$(SLVT_TILE_DATABASE) TILE_COUNTS=$(CHECKS_DIR)/slvt_tile.counts \
	    $(call pnr_run,checks/slvt_share.tcl,$(CHECKS_DIR)/slvt_tile.log) || { cat $(CHECKS_DIR)/slvt_tile.log; exit 1; }
	DESIGN=sanderling_attn DATABASE=$(SLVT_TOP_DATABASE) TILE_COUNTS=$(CHECKS_DIR)/slvt_tile.counts SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(call pnr_run,checks/slvt_share.tcl,$(CHECKS_DIR)/slvt_top.log) || { cat $(CHECKS_DIR)/slvt_top.log; exit 1; }
	grep -h "^attn_tile\|^sanderling_attn\|^all cells\|^slvt check" $(CHECKS_DIR)/slvt_tile.log $(CHECKS_DIR)/slvt_top.log

# static IR drop of each level against its share, and of both summed on
# each rail, from their sign-off runs
IR_LIMIT ?= 3
IR_TILE_SHARE ?= 0.4
IR_TOP_SHARE ?= 2.6
IR_TILE_REPORT ?= $(BUILD)/signoff/attn_tile/report.json
IR_TOP_REPORT  ?= $(BUILD)/signoff/sanderling_attn/report.json

.PHONY: check-ir-sum
check-ir-sum:
	python3 checks/ir_sum.py $(IR_LIMIT) $(IR_TILE_SHARE) $(IR_TOP_SHARE) $(IR_TILE_REPORT) $(IR_TOP_REPORT)
