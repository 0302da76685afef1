.PHONY: account

# cell account of two levels' layout stages, the first stage of each as the
# reference; hold paths are timed at FF on the last stage's parasitics
ACCOUNT_DIR        ?= $(BUILD)/account
ACCOUNT_TOP_DIR    ?= $(TOP_DIR)
ACCOUNT_TILE_DIR   ?= $(TILE_DIR)
ACCOUNT_TOP_STAGES ?= scan $(if $(filter 1,$(TOP_REPEATERS)),repeaters) place cts grt detail_route route
ACCOUNT_TILE_STAGES ?= scan place cts grt route eco
# stages whose repairs aim at the router's estimate of crosstalk under
# XTALK_REPAIR=1; the top's ECO writes route.odb
ACCOUNT_TOP_CROSSTALK  ?= route
ACCOUNT_TILE_CROSSTALK ?= grt,eco
# the specification's size of the macro, in cells
ACCOUNT_TARGET     ?= 430000
ACCOUNT_TOP_SPEF   ?= $(ACCOUNT_TOP_DIR)/route.spef
ACCOUNT_TILE_SPEF  ?= $(ACCOUNT_TILE_DIR)/final/attn_tile_ff.spef
ACCOUNT_TILE_VIEWS ?= $(ACCOUNT_TILE_DIR)/views
# a placed top before any repair, whose broken Liberty limits are then listed
ACCOUNT_LIMITS_DB  ?=

account_last = $(lastword $(1))
account_crosstalk = $(if $(filter 1,$(XTALK_REPAIR)),--crosstalk $(1) --crosstalk-cells $(ACCOUNT_DIR)/$(2)-crosstalk.cells)
account_tables = $(foreach stage,$(2),$(stage)=$(ACCOUNT_DIR)/$(1)-$(stage).tsv)

# $(call account_table,DATABASE,TABLE,LIBS,SDC,SPEF,LIMITS)
define account_table
	ACCOUNT_DATABASE=$(strip $(1)) ACCOUNT_TABLE=$(strip $(2)) \
	    $(if $(strip $(3)),ACCOUNT_LIBS="$(strip $(3))" ACCOUNT_SDC=$(strip $(4))) \
	    $(if $(strip $(5)),ACCOUNT_SPEF=$(strip $(5))) $(if $(strip $(6)),ACCOUNT_LIMITS=1) \
	    $(call pnr_run,checks/cell_account.tcl,$(basename $(strip $(2))).log) \
	    || { echo "cell account: $(strip $(1)) failed, see $(basename $(strip $(2))).log"; exit 1; }

endef

account:
	@mkdir -p $(ACCOUNT_DIR)
	$(foreach stage,$(filter-out $(call account_last,$(ACCOUNT_TOP_STAGES)),$(ACCOUNT_TOP_STAGES)), \
	    $(call account_table,$(ACCOUNT_TOP_DIR)/$(stage).odb,$(ACCOUNT_DIR)/top-$(stage).tsv))
	$(call account_table,$(ACCOUNT_TOP_DIR)/$(call account_last,$(ACCOUNT_TOP_STAGES)).odb, \
	    $(ACCOUNT_DIR)/top-$(call account_last,$(ACCOUNT_TOP_STAGES)).tsv, \
	    $(FAST_LIBS) $(ACCOUNT_TILE_VIEWS)/attn_tile_ff.lib,constraints/sanderling_attn.func.sdc,$(ACCOUNT_TOP_SPEF))
	$(foreach stage,$(filter-out $(call account_last,$(ACCOUNT_TILE_STAGES)),$(ACCOUNT_TILE_STAGES)), \
	    $(call account_table,$(ACCOUNT_TILE_DIR)/$(stage).odb,$(ACCOUNT_DIR)/tile-$(stage).tsv))
	$(call account_table,$(ACCOUNT_TILE_DIR)/$(call account_last,$(ACCOUNT_TILE_STAGES)).odb, \
	    $(ACCOUNT_DIR)/tile-$(call account_last,$(ACCOUNT_TILE_STAGES)).tsv, \
	    $(FAST_LIBS),constraints/attn_tile.func.sdc,$(ACCOUNT_TILE_SPEF))
	$(if $(ACCOUNT_LIMITS_DB),$(call account_table,$(ACCOUNT_LIMITS_DB),$(ACCOUNT_DIR)/top-limits.tsv, \
	    $(SLOW_LIBS) $(ACCOUNT_TILE_VIEWS)/attn_tile_ss.lib,constraints/sanderling_attn.func.sdc,,1))
	$(PYTHON_EXE) checks/cell_account.py sanderling_attn $(ACCOUNT_TOP_DIR)/synth.v \
	    $(call account_tables,top,$(ACCOUNT_TOP_STAGES)) \
	    $(if $(ACCOUNT_LIMITS_DB),--limits $(ACCOUNT_DIR)/top-limits.tsv) \
	    $(call account_crosstalk,$(ACCOUNT_TOP_CROSSTALK),top) --summary $(ACCOUNT_DIR)/top.counts > $(ACCOUNT_DIR)/sanderling_attn.txt
	@cat $(ACCOUNT_DIR)/sanderling_attn.txt
	$(PYTHON_EXE) checks/cell_account.py attn_tile $(ACCOUNT_TILE_DIR)/synth.v \
	    $(call account_tables,tile,$(ACCOUNT_TILE_STAGES)) \
	    $(call account_crosstalk,$(ACCOUNT_TILE_CROSSTALK),tile) --summary $(ACCOUNT_DIR)/tile.counts > $(ACCOUNT_DIR)/attn_tile.txt
	@cat $(ACCOUNT_DIR)/attn_tile.txt
	$(PYTHON_EXE) checks/cell_account.py --macro $(TILES) $(ACCOUNT_TARGET) $(ACCOUNT_DIR)/top.counts \
	    $(ACCOUNT_DIR)/tile.counts > $(ACCOUNT_DIR)/macro.txt
	@cat $(ACCOUNT_DIR)/macro.txt
