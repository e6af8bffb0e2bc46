# =====================================================================
# eco_layout.mk : synthesis of the ECO revision and its change lists
# =====================================================================

# Each level's patched RTL is synthesized as the base is (tools/synth.tcl),
# the slice first, since the ECO top is synthesized on the ECO slice's
# timing view. flow/eco/eco_diff.py then lists, against the base's
# synthesized netlist, the registers whose next state changes and the new
# gates of their fan-in cones, for the ECO stage on the routed base.
ECO_SLICE       := $(ECO)/vsr_slice
ECO_TOP         := $(ECO)/vsr_top
ECO_SLICE_RTL    = $(sort $(wildcard $(foreach unit,$(SLICE_UNITS),$(ECO_RTL_DIR)/$(unit).sv $(ECO_RTL_DIR)/$(unit)_*.sv)))
ECO_TOP_RTL      = $(foreach unit,$(TOP_UNITS),$(ECO_RTL_DIR)/$(unit).sv)
ECO_SLICE_LIB   ?= $(ECO_SLICE)/final/vsr_slice_ss.lib
ECO_DIFF         = python3 flow/eco/eco_diff.py

.PHONY: eco-synth-slice eco-synth-top eco-change-slice eco-change-top
eco-synth-slice:  $(ECO_SLICE)/synth/vsr_slice.v
eco-synth-top:    $(ECO_TOP)/synth/vsr_top.v
eco-change-slice: $(ECO_SLICE)/eco/change.tcl
eco-change-top:   $(ECO_TOP)/eco/change.tcl

$(ECO_SLICE)/synth/vsr_slice.v: $(ECO_RTL_DIR)/.patched tools/synth.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	$(call synthesize,vsr_slice,$@,$(SLICE_SDC),$(ECO_SLICE)/synth,$(SS_LIB_FILES),$(ECO_SLICE_RTL),$(ECO_SLICE)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(ECO_SLICE)/synth/results.rpt

$(ECO_TOP)/synth/vsr_top.v: $(ECO_RTL_DIR)/.patched tools/synth.tcl $(TOP_SDC) $(ECO_SLICE_LIB)
	@mkdir -p $(@D)
	$(call synthesize,vsr_top,$@,$(TOP_SDC),$(ECO_TOP)/synth,$(SS_LIB_FILES) $(ECO_SLICE_LIB),$(ECO_TOP_RTL),$(ECO_TOP)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(ECO_TOP)/synth/results.rpt

$(ECO_SLICE)/eco/change.tcl: $(SLICE)/synth/vsr_slice.v $(ECO_SLICE)/synth/vsr_slice.v flow/eco/eco_diff.py
	@mkdir -p $(@D)
	$(ECO_DIFF) --base $(SLICE)/synth/vsr_slice.v --eco $(ECO_SLICE)/synth/vsr_slice.v \
	    --liberty $(SS_LIB_FILES) --out $@ --report $(@D)/change.rpt

$(ECO_TOP)/eco/change.tcl: $(TOP)/synth/vsr_top.v $(ECO_TOP)/synth/vsr_top.v flow/eco/eco_diff.py
	@mkdir -p $(@D)
	$(ECO_DIFF) --base $(TOP)/synth/vsr_top.v --eco $(ECO_TOP)/synth/vsr_top.v \
	    --liberty $(SS_LIB_FILES) $(ECO_SLICE_LIB) --out $@ --report $(@D)/change.rpt
