.PHONY: bus-crosstalk bus-coupling

# crosstalk on the top's buses, which sign-off does not time: the router's
# timer with and without its estimate of switching neighbours, and the
# longest runs of bus wires beside other nets
CROSSTALK_DATABASE ?= $(TOP_DIR)/route.odb
COUPLING_DEF       ?= $(TOP_DIR)/route.def
CROSSTALK_DIR      ?= $(CHECKS_DIR)/crosstalk

bus-crosstalk: $(CROSSTALK_DATABASE) constraints/sanderling_attn.func.sdc checks/bus_crosstalk.tcl $(XTALK_HOOK)
	@mkdir -p $(CROSSTALK_DIR)
	DATABASE=$(CROSSTALK_DATABASE) SDC=constraints/sanderling_attn.func.sdc BUS_LENGTH=$(BUS_LENGTH) \
	    TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	    RESULTS=$(CROSSTALK_DIR) REPORT=$(CROSSTALK_DIR)/bus_crosstalk.rpt \
	    $(call pnr_run,checks/bus_crosstalk.tcl,$(CROSSTALK_DIR)/bus_crosstalk.log) \
	    || { tail -5 $(CROSSTALK_DIR)/bus_crosstalk.log; exit 1; }
	cat $(CROSSTALK_DIR)/bus_crosstalk.rpt

bus-coupling: $(COUPLING_DEF) checks/bus_coupling.py
	@mkdir -p $(CROSSTALK_DIR)
	$(PYTHON_EXE) checks/bus_coupling.py --def $(COUPLING_DEF) $(foreach lef,$(KIT_LEFS) $(TILE_LEF),--lef $(lef)) \
	    --bus-length $(BUS_LENGTH) --report $(CROSSTALK_DIR)/bus_coupling.rpt
