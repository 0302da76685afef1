.PHONY: check-spares check-spares-tile check-spares-top check-spares-eco-tile check-spares-eco-top

# spare cells of both levels against the floorplan's plan, with the
# specification's reach in um
SPARE_REACH          ?= 24
SPARE_TILE_CLUSTERS  ?= 20
SPARE_TOP_CLUSTERS   ?= 80
SPARES_TILE_DATABASE ?= $(TILE_DIR)/final/attn_tile.odb
SPARES_TILE_COLUMNS  ?= $(TILE_DIR)/columns.tsv
SPARES_TOP_DATABASE  ?= $(TOP_DIR)/route.odb

check-spares: check-spares-tile check-spares-top

# $(call spares_run,LEVEL,DATABASE,CLUSTERS,LOG,SETTINGS)
define spares_run
	@mkdir -p $(CHECKS_DIR)
	LEVEL=$(1) DATABASE=$(2) CLUSTERS=$(3) REACH=$(SPARE_REACH) $(5) \
	    $(call pnr_run,checks/spares.tcl,$(4)) || { grep "^MISS" $(4) | head -40; tail -2 $(4); exit 1; }
	sed -n '/^spares check of/,$$p' $(4)
endef

check-spares-tile: $(SPARES_TILE_DATABASE) $(SPARES_TILE_COLUMNS) checks/spares.tcl
	$(call spares_run,tile,$(SPARES_TILE_DATABASE),$(SPARE_TILE_CLUSTERS),$(CHECKS_DIR)/spares_tile.log,COLUMNS=$(SPARES_TILE_COLUMNS))

check-spares-top: $(SPARES_TOP_DATABASE) checks/spares.tcl
	$(call spares_run,top,$(SPARES_TOP_DATABASE),$(SPARE_TOP_CLUSTERS),$(CHECKS_DIR)/spares_top.log,REPEATERS=$(if $(filter 1,$(TOP_REPEATERS)),1,0))

# one of the own checks of the sign-off run
signoff-checks: check-spares

# The ECO's folders as eco/eco.mk sets them. That file is read after this
# one, and the names of targets and prerequisites are expanded as they are
# read.
ECO_DIR      ?= $(BUILD)/eco
ECO_TILE_DIR ?= $(ECO_DIR)/attn_tile
ECO_TOP_DIR  ?= $(ECO_DIR)/sanderling_attn

# each ECO'd level, the ECO's list of the spares that it took, and the spare
# table that marks them with the ECO's name
SPARES_ECO_TILE_DATABASE ?= $(ECO_TILE_DIR)/attn_tile.odb
SPARES_ECO_TILE_USED     ?= $(ECO_TILE_DIR)/spares_used.tsv
SPARES_ECO_TILE_TABLE    ?= $(ECO_TILE_DIR)/attn_tile_spares.tsv
SPARES_ECO_TILE_NAME     ?= $(patsubst attn_tile.%,%,$(basename $(notdir $(ECO_TILE_PATCH))))
SPARES_ECO_TOP_DATABASE  ?= $(ECO_TOP_DIR)/sanderling_attn.odb
SPARES_ECO_TOP_USED      ?= $(ECO_TOP_DIR)/spares_used.tsv
SPARES_ECO_TOP_TABLE     ?= $(ECO_TOP_DIR)/sanderling_attn_spares.tsv
SPARES_ECO_TOP_NAME      ?= $(patsubst sanderling_attn.%,%,$(basename $(notdir $(ECO_TOP_PATCH))))

# The ECO writes its list beside its database. A list that it did not write
# stops the table and the check.
$(SPARES_ECO_TILE_USED): $(SPARES_ECO_TILE_DATABASE)
$(SPARES_ECO_TOP_USED): $(SPARES_ECO_TOP_DATABASE)

# $(call spare_table_run,DATABASE,USED,NAME,TABLE,SETTINGS)
define spare_table_run
	@mkdir -p $(dir $(4))
	DATABASE=$(1) SPARES_USED=$(2) SPARE_ECO=$(3) SPARE_TABLE=$(4) $(5) \
	    $(call pnr_run,flow/spare_view.tcl,$(basename $(4)).log) || { rm -f $(4); tail -2 $(basename $(4)).log; exit 1; }
endef

$(SPARES_ECO_TILE_TABLE): $(SPARES_ECO_TILE_DATABASE) $(SPARES_ECO_TILE_USED) flow/spare_view.tcl flow/spare_table.tcl
	$(call spare_table_run,$(SPARES_ECO_TILE_DATABASE),$(SPARES_ECO_TILE_USED),$(SPARES_ECO_TILE_NAME),$@)

$(SPARES_ECO_TOP_TABLE): $(SPARES_ECO_TOP_DATABASE) $(SPARES_ECO_TOP_USED) flow/spare_view.tcl flow/spare_table.tcl
	$(call spare_table_run,$(SPARES_ECO_TOP_DATABASE),$(SPARES_ECO_TOP_USED),$(SPARES_ECO_TOP_NAME),$@,TILE_LEF=$(TILE_LEF))

check-spares-eco-tile: $(SPARES_ECO_TILE_DATABASE) $(SPARES_ECO_TILE_TABLE) $(SPARES_ECO_TILE_USED) $(SPARES_TILE_COLUMNS) checks/spares.tcl
	$(call spares_run,tile,$(SPARES_ECO_TILE_DATABASE),$(SPARE_TILE_CLUSTERS),$(CHECKS_DIR)/spares_eco_tile.log,\
	    COLUMNS=$(SPARES_TILE_COLUMNS) TABLE=$(SPARES_ECO_TILE_TABLE) USED=$(SPARES_ECO_TILE_USED))

check-spares-eco-top: $(SPARES_ECO_TOP_DATABASE) $(SPARES_ECO_TOP_TABLE) $(SPARES_ECO_TOP_USED) checks/spares.tcl
	$(call spares_run,top,$(SPARES_ECO_TOP_DATABASE),$(SPARE_TOP_CLUSTERS),$(CHECKS_DIR)/spares_eco_top.log,\
	    REPEATERS=$(if $(filter 1,$(TOP_REPEATERS)),1,0) TABLE=$(SPARES_ECO_TOP_TABLE) USED=$(SPARES_ECO_TOP_USED))

# one of the own checks on the ECO's databases
rehearsal-checks: check-spares-eco-tile
