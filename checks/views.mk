# the top macro's hand-off views against each other and the frozen die
VIEWS_OUT     ?= $(BUILD)/checks/views
VIEWS_LEF     ?= $(TOP_DIR)/views/sanderling_attn.lef
VIEWS_GDS     ?= $(TOP_DIR)/final.gds
VIEWS_NETLIST ?= $(TOP_DIR)/route.v
VIEWS_LIBS    ?= $(foreach corner,ss tt ff,$(TOP_DIR)/views/sanderling_attn_$(corner).lib)
VIEWS_DIE     ?= 1423.818 109.620

# Sideband bits 63 to 48 are read by no beat kind, so no wire reaches their
# pins and their pin shapes stand on no drawn metal.
VIEWS_UNWIRED ?= $(foreach bit,48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63,kv_side[$(bit)])

.PHONY: check-views check-views-gds check-views-lef check-views-liberty check-pin-table pin-table

check-views: check-views-gds check-views-lef check-views-liberty check-pin-table

# The netlist is written with the routed top's timing, which the Liberty
# views need, so it has no target of its own here.
check-views-gds: $(VIEWS_LEF) $(VIEWS_GDS) checks/view_gds.py checks/view_lef.py
	@mkdir -p $(VIEWS_OUT)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) checks/view_gds.py $(VIEWS_LEF) $(VIEWS_GDS) $(KIT)/KLayout/asap7.lyt --unwired $(foreach pin,$(VIEWS_UNWIRED),'$(pin)') \
	    > $(VIEWS_OUT)/lef_gds.log 2>&1 || { grep -v "^pins whose" $(VIEWS_OUT)/lef_gds.log | tail -20; exit 1; }
	cat $(VIEWS_OUT)/lef_gds.log

check-views-lef: $(VIEWS_LEF) $(VIEWS_LIBS) checks/view_ports.py checks/view_lef.py
	@mkdir -p $(VIEWS_OUT)
	PYTHONDONTWRITEBYTECODE=1 python3 checks/view_ports.py $(VIEWS_NETLIST) --top sanderling_attn --lef $(VIEWS_LEF) --die $(VIEWS_DIE) \
	    > $(VIEWS_OUT)/lef_ports.log 2>&1 || { tail -20 $(VIEWS_OUT)/lef_ports.log; exit 1; }
	cat $(VIEWS_OUT)/lef_ports.log

check-views-liberty: $(VIEWS_LIBS) checks/view_ports.py checks/view_lef.py
	@mkdir -p $(VIEWS_OUT)
	PYTHONDONTWRITEBYTECODE=1 python3 checks/view_ports.py $(VIEWS_NETLIST) --top sanderling_attn $(foreach lib,$(VIEWS_LIBS),--lib $(lib)) \
	    > $(VIEWS_OUT)/liberty_ports.log 2>&1 || { tail -20 $(VIEWS_OUT)/liberty_ports.log; exit 1; }
	cat $(VIEWS_OUT)/liberty_ports.log

# the pin and supply tables of the integration notes, written from the LEF
pin-table: $(VIEWS_LEF) checks/view_pin_table.py checks/view_lef.py
	@mkdir -p $(VIEWS_OUT)
	PYTHONDONTWRITEBYTECODE=1 python3 checks/view_pin_table.py $(VIEWS_LEF) > $(VIEWS_OUT)/pin_table.rst
	@echo "written: $(VIEWS_OUT)/pin_table.rst"

check-pin-table: pin-table doc/integration.rst
	PYTHONDONTWRITEBYTECODE=1 python3 checks/view_pin_table.py $(VIEWS_LEF) --check doc/integration.rst
