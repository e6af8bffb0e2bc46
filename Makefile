# =====================================================================
# Makefile : synthesis and layout of the slice and the top
# =====================================================================

THREADS ?= 8
BUILD   := build

.PHONY: all slice top clean FORCE
all: slice top

include tools/tools.mk
-include tb/bench.mk

# =====================================================================
# Platform
# =====================================================================

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLACE_SITE   := asap7sc7p5t
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

MEMORIES := fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS := $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_GDS            := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
KLAYOUT_TECH        ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# LVT cells; the memories have a typical view only, read at every corner
# and read last, since the first library sets the units.
LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
cell_libs    = $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export SS_LIB_FILES := $(call cell_libs,SS) $(MEMORY_LIBS)
export FF_LIB_FILES := $(call cell_libs,FF) $(MEMORY_LIBS)
export TT_LIB_FILES := $(call cell_libs,TT) $(MEMORY_LIBS)

# =====================================================================
# Content hashes
# =====================================================================

# A stage is redone when the content of its inputs changes, not their
# dates: build/ outlives the checkout. $(call refresh_hash,HASH,FILES,WORDS)
# rewrites HASH only when the files' content or the words differ. The
# new hash goes to a file named with the shell's process number, so that
# two makes that refresh the same hash at once (``make signoff`` runs
# steps side by side) never remove each other's file.
define refresh_hash
	@mkdir -p $(dir $(1)); new=$(1).new.$$$$; \
	{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $$new && \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "changed: $(1)"; fi
endef

# =====================================================================
# Slice
# =====================================================================

# Each stage has a folder of its own under build/vsr_slice, holding its
# checkpoint (vsr_slice.v, .odb or .def), its log, its reports and the
# hash of its inputs.
SLICE           := $(BUILD)/vsr_slice
SLICE_SDC       := constraints/vsr_slice.sdc
SLICE_SIGNOFF   ?= signoff/vsr_slice.toml
SLICE_UNITS     := vsr_slice vsr_sf vsr_rld vsr_skip vsr_ia vsr_ptc vsr_oq \
                   vsr_mem_rf64x64 vsr_mem_rf128x64 vsr_mem_sp128x64 vsr_mem_sp256x128 \
                   vsr_ckgate vsr_sync vsr_rstsync
SLICE_RTL       ?= $(sort $(wildcard $(foreach unit,$(SLICE_UNITS),rtl/$(unit).sv rtl/$(unit)_*.sv)))
LAYOUT_WORDS    := $(TOOL_VERSIONS) $(THREADS) $(SS_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SLICE_VIEWS     := $(SLICE)/views/vsr_slice.lef $(foreach corner,ss ff tt,$(SLICE)/views/vsr_slice_$(corner).lib)
SLICE_FINAL     := $(foreach suffix,odb def v gds lef png,$(SLICE)/final/vsr_slice.$(suffix)) \
                   $(foreach corner,ss ff tt,$(SLICE)/final/vsr_slice_$(corner).lib)

.PHONY: synth-slice floorplan-slice scan-slice grid-slice place-slice views-slice picture-slice early-slice \
        cts-slice route-slice final-slice equiv-slice clean-slice
synth-slice:     $(SLICE)/synth/vsr_slice.v
floorplan-slice: $(SLICE)/floorplan/vsr_slice.odb
scan-slice:      $(SLICE)/scan/vsr_slice.odb
grid-slice:      $(SLICE)/grid/vsr_slice.odb
place-slice:     $(SLICE)/place/vsr_slice.odb
views-slice:     $(SLICE_VIEWS)
picture-slice:   $(SLICE)/place/vsr_slice.png
cts-slice:       $(SLICE)/cts/vsr_slice.odb
route-slice:     $(SLICE)/route/vsr_slice.odb
final-slice:     $(SLICE_FINAL)
slice:           place-slice views-slice picture-slice $(if $(wildcard $(SLICE_SIGNOFF)),early-slice) final-slice

# Synthesis
$(SLICE)/synth/inputs.sha256: FORCE
	$(call refresh_hash,$@,tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC),$(TOOL_VERSIONS) $(THREADS) $(SS_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING))

$(SLICE)/synth/vsr_slice.v: $(SLICE)/synth/inputs.sha256
	$(call synthesize,vsr_slice,$@,$(SLICE_SDC),$(SLICE)/synth,$(SS_LIB_FILES),$(SLICE_RTL),$(SLICE)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(SLICE)/synth/results.rpt

# Floorplan
$(SLICE)/floorplan/inputs.sha256: $(SLICE)/synth/vsr_slice.v FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/vsr_slice/floorplan.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS))

$(SLICE)/floorplan/vsr_slice.odb: $(SLICE)/floorplan/inputs.sha256
	NETLIST=$(SLICE)/synth/vsr_slice.v CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/floorplan.tcl,$(@D)/floorplan.log)
	@cat $(@D)/floorplan.rpt

# Scan-flop substitution
$(SLICE)/scan/inputs.sha256: $(SLICE)/floorplan/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/scan.tcl flow/vsr_slice/scan.tcl $<,$(LAYOUT_WORDS))

$(SLICE)/scan/vsr_slice.odb: $(SLICE)/scan/inputs.sha256
	INPUT=$(SLICE)/floorplan/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/scan.tcl,$(@D)/scan.log)
	@cat $(@D)/scan.rpt

# Power grid
$(SLICE)/grid/inputs.sha256: $(SLICE)/scan/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/vsr_slice/grid.tcl $<,$(LAYOUT_WORDS))

$(SLICE)/grid/vsr_slice.odb: $(SLICE)/grid/inputs.sha256
	INPUT=$(SLICE)/scan/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/grid.tcl,$(@D)/grid.log)

# Placement with scan stitching
$(SLICE)/place/inputs.sha256: $(SLICE)/grid/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/scan.tcl flow/spares.tcl flow/checks.tcl flow/vsr_slice/place.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS))

$(SLICE)/place/vsr_slice.odb: $(SLICE)/place/inputs.sha256
	INPUT=$(SLICE)/grid/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/place.tcl,$(@D)/place.log)
	@cat $(@D)/place.rpt

# Views of the placed slice for the top, one session a corner
$(SLICE)/views/inputs.sha256: $(SLICE)/place/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/abstract.tcl flow/timing_view.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES))

$(SLICE)/views/vsr_slice.lef: $(SLICE)/views/inputs.sha256
	INPUT=$(SLICE)/place/vsr_slice.odb VIEW=$@ \
	$(call layout,flow/abstract.tcl,$(@D)/abstract.log)

$(SLICE)/views/vsr_slice_%.lib: $(SLICE)/views/inputs.sha256
	INPUT=$(SLICE)/place/vsr_slice.odb VIEW=$@ CORNER=$* SDC=$(SLICE_SDC) \
	$(call layout,flow/timing_view.tcl,$(@D)/timing_view_$*.log)

# Picture
$(SLICE)/place/vsr_slice.png: $(SLICE)/place/vsr_slice.odb flow/picture.tcl
	DEF=$(SLICE)/place/vsr_slice.def IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Clock tree and timing repair at both corners
$(SLICE)/cts/inputs.sha256: $(SLICE)/place/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/session.tcl flow/spares.tcl flow/scan.tcl flow/memory_clock.tcl flow/decap.tcl flow/gating.tcl flow/vsr_slice/cts.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES))

$(SLICE)/cts/vsr_slice.odb: $(SLICE)/cts/inputs.sha256
	INPUT=$(SLICE)/place/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/cts.tcl,$(@D)/cts.log)
	@cat $(@D)/cts.rpt

# Global and detailed routing
$(SLICE)/route/inputs.sha256: $(SLICE)/cts/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/session.tcl flow/spares.tcl flow/vsr_slice/route.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES))

$(SLICE)/route/vsr_slice.odb: $(SLICE)/route/inputs.sha256
	INPUT=$(SLICE)/cts/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/route.tcl,$(@D)/route.log)
	@cat $(@D)/route.rpt

# Fill, final database, DEF and netlist
$(SLICE)/final/inputs.sha256: $(SLICE)/route/vsr_slice.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/session.tcl flow/vsr_slice/finish.tcl $(SLICE_SDC) $<,$(LAYOUT_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES))

$(SLICE)/final/vsr_slice.odb: $(SLICE)/final/inputs.sha256
	INPUT=$(SLICE)/route/vsr_slice.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_slice/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/finish.rpt

$(SLICE)/final/vsr_slice.def $(SLICE)/final/vsr_slice.v: $(SLICE)/final/vsr_slice.odb

# GDS: the kit's cells merged into the routed DEF; the memories have no
# layout and stay empty cells.
$(SLICE)/final/vsr_slice.gds: $(SLICE)/final/vsr_slice.def
	$(call stream_gds,$<,vsr_slice,$(SC_LEF) $(ADDITIONAL_LEFS),$(CELL_GDS),fake.*,$@,$(@D)/stream.log)

# Views of the routed slice for the top, one session a corner
$(SLICE)/final/vsr_slice.lef: $(SLICE)/final/vsr_slice.odb flow/abstract.tcl
	INPUT=$< VIEW=$@ \
	$(call layout,flow/abstract.tcl,$(@D)/abstract.log)

$(SLICE)/final/vsr_slice_%.lib: $(SLICE)/final/vsr_slice.odb flow/platform.tcl flow/timing_view.tcl $(SLICE_SDC)
	INPUT=$< VIEW=$@ CORNER=$* SDC=$(SLICE_SDC) \
	$(call layout,flow/timing_view.tcl,$(@D)/timing_view_$*.log)

$(SLICE)/final/vsr_slice.png: $(SLICE)/final/vsr_slice.def flow/picture.tcl
	DEF=$< IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Equivalence of the final netlist with the RTL
equiv-slice: $(SLICE)/final/vsr_slice.v
	$(call equivalence,vsr_slice,$<,$(SLICE)/equiv,$(SLICE)/synth/stages,clk_core,rst_n,scan_en scan_mode,scan_out,$(SS_LIB_FILES),$(SLICE_RTL))

# Early sign-off
early-slice: $(SLICE)/place/vsr_slice.odb
	$(call signoff_early,$(SLICE_SIGNOFF),$(SLICE)/place/vsr_slice.def,$(BUILD)/signoff_early_slice)

clean-slice:
	rm -rf $(SLICE) $(BUILD)/signoff_early_slice

# =====================================================================
# Top
# =====================================================================

-include flow/vsr_top/top.mk
-include tests/checks.mk
-include formal/model.mk
-include eco/eco.mk
-include tests/wrappers/wrappers.mk
-include tests/culled/culled.mk
-include tests/l2stress/l2stress.mk
include flow/handoff.mk
-include grade_1ghz/grade.mk

ifeq ($(wildcard flow/vsr_top/top.mk),)
top:
	@echo "flow/vsr_top/top.mk is not there yet: the top has no flow"; exit 1
endif

CLEAN_TARGETS += clean-slice
clean: $(CLEAN_TARGETS)

FORCE:
