.PHONY: flat-timing flat-timing-routed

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
flat_runs = func_ss func_ff shift_ss shift_ff
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(CHECKS_DIR)/flat_%.rpt: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) constraints/sanderling_attn.func.sdc \
                          constraints/sanderling_attn.shift.sdc checks/flat_timing.tcl FORCE
	@mkdir -p $(CHECKS_DIR)
	MODE=$(flat_mode) CORNER=$(flat_corner) SDC=constraints/sanderling_attn.$(flat_mode).sdc \
	    CORNER_LIBS="$(if $(filter ss,$(flat_corner)),$(SLOW_LIBS),$(FAST_LIBS))" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) TILE_SPEF=$(FLAT_TILE_SPEF_$(flat_corner)) \
	    WITHOUT_SPEF=$(FLAT_WITHOUT_SPEF) CLOCK_TREE=$(FLAT_CLOCK_TREE) REPORT=$@ \
	    $(if $(FLAT_TILE_SPEF_$(flat_corner)),$(STA) -no_init -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl \
	        > $(basename $@).log 2>&1,$(call pnr_run,checks/flat_timing.tcl,$(basename $@).log)) \
	    || { tail -5 $(basename $@).log; exit 1; }

flat-timing: $(foreach run,$(flat_runs),$(CHECKS_DIR)/flat_$(run).rpt)
	grep -h "^flat timing\|^parasitics\|^clocks\|^MISS\|^setup\|^hold" $^
	! grep -q "^MISS" $^

# both levels routed, with their clock trees and extracted wires
flat-timing-routed: $(TOP_DIR)/final.summary $(TILE_DIR)/final/attn_tile.v
	$(MAKE) flat-timing CHECKS_TILE_STAGE=final FLAT_CLOCK_TREE=1 CHECKS_DIR=$(CHECKS_DIR)/routed \
	    FLAT_TOP_NETLIST=$(TOP_DIR)/route.v FLAT_TOP_SPEF_ss=$(TOP_DIR)/route.spef FLAT_TOP_SPEF_ff=$(TOP_DIR)/route.spef
