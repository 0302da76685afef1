.PHONY: check-spares check-spares-tile check-spares-top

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
