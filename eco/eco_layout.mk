# =====================================================================
# eco_layout.mk : synthesis of the ECO revision and its change lists
# =====================================================================

# Each level's patched RTL is synthesized as the base is (tools/synth.tcl),
# the slice first, since the ECO top is synthesized on the ECO slice's
# timing view. flow/eco/eco_diff.py then lists, against the base's routed
# netlist, the registers whose next state changes and the new gates of
# their fan-in cones, and the ECO stage (flow/vsr_*/eco.tcl) changes the
# routed base database with them. The base's finish stage, GDS and views
# follow, as for the base. As in the base's flow, each stage is gated by
# a hash of its inputs' content, so that a file rewritten with the same
# content redoes nothing.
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

ECO_SYNTH_WORDS = $(TOOL_VERSIONS) $(THREADS) $(SS_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING)

$(ECO_SLICE)/synth/inputs.sha256: $(ECO_RTL_DIR)/.patched FORCE
	$(call refresh_hash,$@,tools/synth.tcl $(ECO_SLICE_RTL) $(SLICE_SDC),$(ECO_SYNTH_WORDS))

$(ECO_SLICE)/synth/vsr_slice.v: $(ECO_SLICE)/synth/inputs.sha256
	@mkdir -p $(@D)
	$(call synthesize,vsr_slice,$@,$(SLICE_SDC),$(ECO_SLICE)/synth,$(SS_LIB_FILES),$(ECO_SLICE_RTL),$(ECO_SLICE)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(ECO_SLICE)/synth/results.rpt

$(ECO_TOP)/synth/inputs.sha256: $(ECO_RTL_DIR)/.patched $(ECO_SLICE_LIB) FORCE
	$(call refresh_hash,$@,tools/synth.tcl $(ECO_TOP_RTL) $(TOP_SDC) $(ECO_SLICE_LIB),$(ECO_SYNTH_WORDS))

$(ECO_TOP)/synth/vsr_top.v: $(ECO_TOP)/synth/inputs.sha256
	@mkdir -p $(@D)
	$(call synthesize,vsr_top,$@,$(TOP_SDC),$(ECO_TOP)/synth,$(SS_LIB_FILES) $(ECO_SLICE_LIB),$(ECO_TOP_RTL),$(ECO_TOP)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(ECO_TOP)/synth/results.rpt

$(ECO_SLICE)/eco/change.sha256: $(SLICE)/final/vsr_slice.v $(ECO_SLICE)/synth/vsr_slice.v FORCE
	$(call refresh_hash,$@,flow/eco/eco_diff.py eco/eco1_slice.condition $(SLICE)/final/vsr_slice.v $(ECO_SLICE)/synth/vsr_slice.v,$(SS_LIB_FILES))

$(ECO_SLICE)/eco/change.tcl: $(ECO_SLICE)/eco/change.sha256
	@mkdir -p $(@D)
	$(ECO_DIFF) --base $(SLICE)/final/vsr_slice.v --eco $(ECO_SLICE)/synth/vsr_slice.v \
	    --condition eco/eco1_slice.condition --clock clk_core --constants scan_en=0 \
	    --liberty $(SS_LIB_FILES) --out $@ --report $(@D)/change.rpt \
	    2> $(@D)/change.log

$(ECO_TOP)/eco/change.sha256: $(TOP)/final/vsr_top.v $(ECO_TOP)/synth/vsr_top.v FORCE
	$(call refresh_hash,$@,flow/eco/eco_diff.py $(TOP)/final/vsr_top.v $(ECO_TOP)/synth/vsr_top.v $(ECO_SLICE_LIB),$(SS_LIB_FILES))

$(ECO_TOP)/eco/change.tcl: $(ECO_TOP)/eco/change.sha256
	@mkdir -p $(@D)
	$(ECO_DIFF) --base $(TOP)/final/vsr_top.v --eco $(ECO_TOP)/synth/vsr_top.v --clock clk_core --constants scan_en=0 \
	    --liberty $(SS_LIB_FILES) $(ECO_SLICE_LIB) --out $@ --report $(@D)/change.rpt \
	    2> $(@D)/change.log

# =====================================================================
# ECO stages on the routed bases
# =====================================================================

ECO_SLICE_FINAL := $(foreach suffix,odb def v gds lef png,$(ECO_SLICE)/final/vsr_slice.$(suffix)) \
                   $(foreach corner,ss ff tt,$(ECO_SLICE)/final/vsr_slice_$(corner).lib)
ECO_TOP_FINAL   := $(foreach suffix,odb def v gds png,$(ECO_TOP)/final/vsr_top.$(suffix))

.PHONY: eco-slice eco-top equiv-eco-slice equiv-eco-top
eco-slice: $(ECO_SLICE_FINAL)
eco-top:   $(ECO_TOP_FINAL)

# Slice: ECO 1 on the routed base slice, then the base's finish stage
$(ECO_SLICE)/eco/inputs.sha256: $(SLICE)/final/vsr_slice.odb $(ECO_SLICE)/eco/change.tcl FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/eco/eco.tcl flow/spares.tcl flow/vsr_slice/eco.tcl flow/session.tcl $(SLICE_SDC) $(SLICE)/final/vsr_slice.odb $(ECO_SLICE)/eco/change.tcl,$(LAYOUT_WORDS) $(FF_LIB_FILES))

$(ECO_SLICE)/eco/vsr_slice.odb: $(ECO_SLICE)/eco/inputs.sha256
	INPUT=$(SLICE)/final/vsr_slice.odb CHANGE=$(ECO_SLICE)/eco/change.tcl CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/eco.rpt

$(ECO_SLICE)/final/inputs.sha256: $(ECO_SLICE)/eco/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/session.tcl flow/vsr_slice/finish.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES))

$(ECO_SLICE)/final/vsr_slice.odb: $(ECO_SLICE)/final/inputs.sha256
	@mkdir -p $(@D)
	INPUT=$(ECO_SLICE)/eco/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/finish.rpt

$(ECO_SLICE)/final/vsr_slice.def $(ECO_SLICE)/final/vsr_slice.v: $(ECO_SLICE)/final/vsr_slice.odb

$(ECO_SLICE)/final/vsr_slice.gds: $(ECO_SLICE)/final/vsr_slice.def
	$(call stream_gds,$<,vsr_slice,$(SC_LEF) $(ADDITIONAL_LEFS),$(CELL_GDS),fake.*,$@,$(@D)/stream.log)

$(ECO_SLICE)/final/vsr_slice.lef: $(ECO_SLICE)/final/vsr_slice.odb flow/abstract.tcl
	INPUT=$< VIEW=$@ \
	$(call layout,flow/abstract.tcl,$(@D)/abstract.log)

$(ECO_SLICE)/final/vsr_slice_%.lib: $(ECO_SLICE)/final/vsr_slice.odb flow/platform.tcl flow/timing_view.tcl $(SLICE_SDC)
	INPUT=$< VIEW=$@ CORNER=$* SDC=$(SLICE_SDC) \
	$(call layout,flow/timing_view.tcl,$(@D)/timing_view_$*.log)

$(ECO_SLICE)/final/vsr_slice.png: $(ECO_SLICE)/final/vsr_slice.def flow/picture.tcl
	DEF=$< IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Equivalence of the ECO slice's routed netlist with the patched RTL, as
# equiv-slice does for the base
equiv-eco-slice: $(ECO_SLICE)/final/vsr_slice.v
	$(call equivalence,vsr_slice,$<,$(ECO_SLICE)/equiv,$(ECO_SLICE)/synth/stages,clk_core,rst_n,scan_en scan_mode,scan_out,$(SS_LIB_FILES),$(ECO_SLICE_RTL))

# Top: ECO 2 on the routed base top, timed on the ECO slice's views,
# then the base's finish stage; the GDS takes the ECO slice's GDS.
ECO_TOP_VIEWS := $(ECO_SLICE)/final/vsr_slice_ss.lib $(ECO_SLICE)/final/vsr_slice_ff.lib \
                 $(ECO_SLICE)/final/vsr_slice_tt.lib $(ECO_SLICE)/final/vsr_slice.lef

$(ECO_TOP)/eco/inputs.sha256: $(TOP)/final/vsr_top.odb $(ECO_TOP)/eco/change.tcl $(ECO_TOP_VIEWS) FORCE
	$(call refresh_hash,$@,flow/eco/eco.tcl flow/spares.tcl flow/vsr_top/eco.tcl $(TOP_LATE_FLOW) $(TOP_SDC) $(TOP)/final/vsr_top.odb $(ECO_TOP)/eco/change.tcl $(ECO_TOP_VIEWS),$(LAYOUT_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES))

$(ECO_TOP)/eco/vsr_top.odb: $(ECO_TOP)/eco/inputs.sha256
	SLICE_VIEW_DIR=$(ECO_SLICE)/final INPUT=$(TOP)/final/vsr_top.odb CHANGE=$(ECO_TOP)/eco/change.tcl \
	CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/eco.rpt

$(ECO_TOP)/final/inputs.sha256: $(ECO_TOP)/eco/vsr_top.odb FORCE
	$(call refresh_hash,$@,flow/vsr_top/finish.tcl $(TOP_LATE_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(ECO_TOP_VIEWS) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES))

$(ECO_TOP)/final/vsr_top.odb: $(ECO_TOP)/final/inputs.sha256
	@mkdir -p $(@D)
	SLICE_VIEW_DIR=$(ECO_SLICE)/final INPUT=$(ECO_TOP)/eco/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/final.rpt

$(ECO_TOP)/final/vsr_top.def $(ECO_TOP)/final/vsr_top.v: $(ECO_TOP)/final/vsr_top.odb

$(ECO_TOP)/final/vsr_top.gds: $(ECO_TOP)/final/vsr_top.odb $(ECO_SLICE)/final/vsr_slice.gds $(ECO_SLICE)/final/vsr_slice.lef tools/merge_gds.py
	$(call merge_gds,$(ECO_TOP)/final/vsr_top.def,vsr_top,$(SC_LEF) $(ADDITIONAL_LEFS) $(ECO_SLICE)/final/vsr_slice.lef,$(TOP_CELL_GDS) $(ECO_SLICE)/final/vsr_slice.gds,fake.*,$@,$(@D)/gds.log)

$(ECO_TOP)/final/vsr_top.png: $(ECO_TOP)/final/vsr_top.odb flow/picture.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(ECO_SLICE)/final/vsr_slice.lef" DEF=$(ECO_TOP)/final/vsr_top.def IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Equivalence of the ECO top's routed netlist with the patched RTL, as
# equiv-top does for the base
equiv-eco-top: $(ECO_TOP)/final/vsr_top.v
	$(call equivalence_top,$<,$(ECO_TOP)/equiv,$(ECO_TOP)/synth/stages,$(ECO_TOP_RTL),$(SS_LIB_FILES) $(abspath $(ECO_SLICE_LIB)))

# =====================================================================
# Project checks of the ECO revision
# =====================================================================

# Scan flush of the ECO netlists and the four-state reset run on the
# patched RTL, with the base's scripts and benches.
.PHONY: checks-eco scan-flush-eco reset-4state-eco
scan-flush-eco: $(ECO_SLICE)/final/vsr_slice.v $(ECO_TOP)/final/vsr_top.v
	$(MAKE) --no-print-directory scan-flush-slice scan-flush-top \
	    SCAN_FLUSH_SLICE_NETLIST=$(ECO_SLICE)/final/vsr_slice.v SCAN_FLUSH_TOP_NETLIST=$(ECO_TOP)/final/vsr_top.v \
	    SCAN_FLUSH_SLICE_DIR=$(SCAN_FLUSH)/eco_slice SCAN_FLUSH_TOP_DIR=$(SCAN_FLUSH)/eco_top

reset-4state-eco: eco-rtl
	$(MAKE) --no-print-directory reset-4state RESET_4STATE_DIR=$(RESET_4STATE)/eco \
	    RESET_4STATE_RTL="$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)) $(SCAN_MACRO_MODELS)"

checks-eco: scan-flush-eco reset-4state-eco

# Flat timing of the ECO top over the ECO slices, and the Vt, channel and
# floorplan checks on the ECO layouts. The utilization check judges the
# placed base slice, whose outline the ECO keeps, so it is not repeated.
ECO_FLAT := $(ECO_TOP)/flat

flat-timing-eco: $(ECO_TOP)/final/vsr_top.odb $(ECO_SLICE)/final/vsr_slice.odb
	@mkdir -p $(ECO_FLAT)/func $(ECO_FLAT)/shift
	for mode in func:$(TOP_SDC) shift:$(TOP_SHIFT_SDC); do \
	    TOP_NETLIST=$(ECO_TOP)/final/vsr_top.v SLICE_NETLIST=$(ECO_SLICE)/final/vsr_slice.v \
	    TOP_SPEF_DIR=$(ECO_TOP)/final SLICE_SPEF_DIR=$(ECO_SLICE)/final \
	    HIER_REPORTS=$(ECO_TOP)/final MODES=$$mode REPORTS=$(ECO_FLAT)/$${mode%%:*} \
	    $(call layout,scripts/flat_timing.tcl,$(ECO_FLAT)/$${mode%%:*}/flat_timing.log) || exit 1; \
	done
	@cat $(ECO_FLAT)/func/flat_timing.rpt $(ECO_FLAT)/shift/flat_timing.rpt
	python3 scripts/check_flat_timing.py --report func:$(ECO_FLAT)/func/flat_timing.rpt --report shift:$(ECO_FLAT)/shift/flat_timing.rpt

ECO_CHECKS := $(ECO)/checks

check-eco: $(ECO_TOP)/final/vsr_top.odb $(ECO_SLICE)/final/vsr_slice.odb
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/failed
	@$(MAKE) --no-print-directory -s CHECKS=$(ECO_CHECKS) eco-check-files

.PHONY: flat-timing-eco check-eco eco-check-files
eco-check-files:
	@$(call run_check,check_vt_share.py --def $(ECO_TOP)/final/vsr_top.def,vt_share_top)
	@$(call run_check,check_vt_share.py --def $(ECO_SLICE)/final/vsr_slice.def,vt_share_slice)
	@$(call run_check,check_channels.py --def $(ECO_TOP)/final/vsr_top.def --lef $(ECO_SLICE)/final/vsr_slice.lef,channels_top)
	@$(call run_check,check_floorplan.py --def $(ECO_TOP)/final/vsr_top.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(ECO_SLICE)/final/vsr_slice.lef,floorplan_top)
	@$(call run_check,check_hold_cells.py --def $(ECO_SLICE)/final/vsr_slice.def --max $(HOLD_LIMIT_SLICE) --name slice,hold_cells_slice)
	@$(call run_check,check_hold_cells.py --def $(ECO_TOP)/final/vsr_top.def --max $(HOLD_LIMIT_TOP) --name top,hold_cells_top)
	@test ! -e $(CHECKS)/failed
