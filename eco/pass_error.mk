# Release 1.5: the pass error flag, made in metal on release 1.4's routed
# top. The patched sources are synthesized into the reference netlist that
# the ECO's sign-off compares with its layout.
ECO_SOURCE_DIR ?= $(BUILD)/eco/source
ECO_SYNTH_DIR  ?= $(BUILD)/eco/synth
ECO_TOP_PATCH   = eco/pass_error/sanderling_attn.tcl
ECO_TOP_LAYERS  = M2-M5
ECO_OUT        ?= $(BUILD)/signoff-eco
ECO_SIGNOFF_FLAGS ?= --release

.PHONY: eco-synth signoff-eco-top

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# keyed on the patched copy, which exists only once eco-source has run
eco_source_rtl = $(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.v))

$(ECO_SYNTH_DIR)/synth.key: eco-source constraints/sanderling_attn.func.sdc $(SYNTH_SCRIPT) FORCE
	$(call keyed,$@,$(eco_source_rtl) constraints/sanderling_attn.func.sdc $(SYNTH_SCRIPT),$(TILES) $(VT_TAGS) $(SLOW_LIBS) $(KIT_LEFS))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.key
	$(call synth_run,sanderling_attn,constraints/sanderling_attn.func.sdc,$(ECO_SYNTH_DIR),$(eco_source_rtl),attn_tile,TILES=$(TILES))

signoff-eco-top: eco-top eco-synth eco-source
	$(SIGNOFF) run signoff/sanderling_attn.eco.toml --out $(ECO_OUT)/sanderling_attn $(ECO_SIGNOFF_FLAGS)
