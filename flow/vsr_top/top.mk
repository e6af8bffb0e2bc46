# =====================================================================
# top.mk : the top's layout stages from synthesis to sign-off
# =====================================================================

# Each stage has a folder of its own under build/vsr_top, holding its
# checkpoint, its log, its reports and the hash of its inputs. The slice
# enters as its abstract and its timing views, and its layout joins the
# top's in the GDS.
TOP             := $(BUILD)/vsr_top
TOP_SDC         := constraints/vsr_top.sdc
TOP_SHIFT_SDC   := constraints/vsr_top_shift.sdc
TOP_SIGNOFF     ?= signoff/vsr_top.toml
TOP_UNITS       := vsr_sync vsr_rstsync vsr_ckgate vsr_mem_sp256x64 vsr_mem_rf128x64 \
                   vsr_ds vsr_arb vsr_mrg vsr_regs vsr_top
TOP_RTL         ?= $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv)
export SLICE_VIEW_DIR ?= $(SLICE)/final
TOP_SLICE_LEF   := $(SLICE_VIEW_DIR)/vsr_slice.lef
TOP_SLICE_LIB   := $(SLICE_VIEW_DIR)/vsr_slice_ss.lib
TOP_SLICE_LIBS  := $(foreach corner,ss ff tt,$(SLICE_VIEW_DIR)/vsr_slice_$(corner).lib)
TOP_SLICE_GDS   := $(SLICE_VIEW_DIR)/vsr_slice.gds
TOP_FLOW        := flow/platform.tcl flow/vsr_top/settings.tcl flow/vsr_top/views.tcl
TOP_LATE_FLOW   := $(TOP_FLOW) flow/vsr_top/closure.tcl flow/vsr_top/corners.tcl $(LAYOUT_TOOL_SETTINGS)
TOP_WORDS       := $(LAYOUT_WORDS) $(SLICE_VIEW_DIR)
TOP_LATE_WORDS  := $(TOP_WORDS) $(FF_LIB_FILES) $(TT_LIB_FILES)
CHECKS          := $(BUILD)/scripts
export FLOW_HOME ?= /opt/orfs/flow
TOP_CELL_GDS    := $(or $(CELL_GDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds)
KLAYOUT_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
comma           := ,
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: synth-top floorplan-top scan-top pdn-top place-top picture-top early-top check-top test-scripts clean-top
.PHONY: cts-top route-top final-top flat-timing signoff-top signoff-top-timing
synth-top:     $(TOP)/synth/vsr_top.v
floorplan-top: $(TOP)/floorplan/vsr_top.odb
scan-top:      $(TOP)/scan/vsr_top.odb
pdn-top:       $(TOP)/pdn/vsr_top.odb
place-top:     $(TOP)/place/vsr_top.odb
picture-top:   $(TOP)/place/vsr_top.png
cts-top:       $(TOP)/cts/vsr_top.odb
route-top:     $(TOP)/route/vsr_top.odb
final-top:     $(TOP)/final/vsr_top.odb $(TOP)/final/vsr_top.gds $(TOP)/final/vsr_top.png
top:           place-top picture-top check-top $(if $(wildcard $(TOP_SIGNOFF)),early-top) final-top

# Synthesis
# The slice is a cell of its Liberty view, so its RTL stays out.
$(TOP)/synth/inputs.sha256: $(TOP_SLICE_LIB) FORCE
	$(call refresh_hash,$@,tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB),$(TOOL_VERSIONS) $(THREADS) $(SS_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING))

$(TOP)/synth/vsr_top.v: $(TOP)/synth/inputs.sha256
	$(call synthesize,vsr_top,$@,$(TOP_SDC),$(TOP)/synth,$(SS_LIB_FILES) $(TOP_SLICE_LIB),$(TOP_RTL),$(TOP)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst)" $(TOP)/synth/results.rpt

# Floorplan
$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/vsr_top.v $(TOP_SLICE_LEF) FORCE
	$(call refresh_hash,$@,$(TOP_FLOW) flow/vsr_top/floorplan.tcl $(TOP_SLICE_LEF) $<,$(TOP_WORDS))

$(TOP)/floorplan/vsr_top.odb: $(TOP)/floorplan/inputs.sha256
	NETLIST=$(TOP)/synth/vsr_top.v CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/floorplan.tcl,$(@D)/floorplan.log)
	@cat $(@D)/floorplan.rpt

# Scan-flop substitution
$(TOP)/scan/inputs.sha256: $(TOP)/floorplan/vsr_top.odb FORCE
	$(call refresh_hash,$@,flow/platform.tcl flow/scan.tcl flow/vsr_top/scan.tcl $<,$(TOP_WORDS))

$(TOP)/scan/vsr_top.odb: $(TOP)/scan/inputs.sha256
	INPUT=$(TOP)/floorplan/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/scan.tcl,$(@D)/scan.log)
	@cat $(@D)/scan.rpt

# Power grid and bumps
$(TOP)/pdn/inputs.sha256: $(TOP)/scan/vsr_top.odb FORCE
	$(call refresh_hash,$@,$(TOP_FLOW) flow/vsr_top/pdn.tcl $<,$(TOP_WORDS))

$(TOP)/pdn/vsr_top.odb: $(TOP)/pdn/inputs.sha256
	INPUT=$(TOP)/scan/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/pdn.tcl,$(@D)/pdn.log)
	@grep "^bumps" $(@D)/pdn.log

# Placement with scan stitching
$(TOP)/place/inputs.sha256: $(TOP)/pdn/vsr_top.odb FORCE
	$(call refresh_hash,$@,$(TOP_FLOW) flow/scan.tcl flow/spares.tcl flow/checks.tcl flow/vsr_top/place.tcl $(TOP_SDC) $(TOP_SLICE_LIB) $<,$(TOP_WORDS))

$(TOP)/place/vsr_top.odb: $(TOP)/place/inputs.sha256
	INPUT=$(TOP)/pdn/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/place.tcl,$(@D)/place.log)
	@cat $(@D)/place.rpt

# Clock trees, timing repair and legalization
$(TOP)/cts/inputs.sha256: $(TOP)/place/vsr_top.odb $(TOP_SLICE_LIBS) FORCE
	$(call refresh_hash,$@,$(TOP_LATE_FLOW) flow/scan.tcl flow/spares.tcl flow/memory_clock.tcl flow/decap.tcl flow/gating.tcl flow/vsr_top/cts.tcl $(TOP_SDC) $(TOP_SLICE_LIBS) $<,$(TOP_LATE_WORDS))

$(TOP)/cts/vsr_top.odb: $(TOP)/cts/inputs.sha256
	INPUT=$(TOP)/place/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/cts.tcl,$(@D)/cts.log)
	@cat $(@D)/cts.rpt

# Global and detailed routing
$(TOP)/route/inputs.sha256: $(TOP)/cts/vsr_top.odb $(TOP_SLICE_LIBS) FORCE
	$(call refresh_hash,$@,$(TOP_LATE_FLOW) flow/spares.tcl flow/vsr_top/route.tcl $(TOP_SDC) $(TOP_SLICE_LIBS) $<,$(TOP_LATE_WORDS))

$(TOP)/route/vsr_top.odb: $(TOP)/route/inputs.sha256
	INPUT=$(TOP)/cts/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/route.tcl,$(@D)/route.log)
	@cat $(@D)/route.rpt

# Fill, final database, DEF, netlist and parasitics
$(TOP)/final/inputs.sha256: $(TOP)/route/vsr_top.odb $(TOP_SLICE_LIBS) FORCE
	$(call refresh_hash,$@,$(TOP_LATE_FLOW) flow/vsr_top/finish.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SLICE_LIBS) $<,$(TOP_LATE_WORDS))

$(TOP)/final/vsr_top.odb: $(TOP)/final/inputs.sha256
	INPUT=$(TOP)/route/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/final.rpt

$(TOP)/final/vsr_top.def $(TOP)/final/vsr_top.v: $(TOP)/final/vsr_top.odb

# GDS: the final DEF streamed with the kit's cells and the slices' GDS.
# The memories have no layout and stay empty cells.
$(TOP)/final/vsr_top.gds: $(TOP)/final/vsr_top.odb $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) tools/merge_gds.py
	$(call merge_gds,$(TOP)/final/vsr_top.def,vsr_top,$(SC_LEF) $(ADDITIONAL_LEFS) $(TOP_SLICE_LEF),$(TOP_CELL_GDS) $(TOP_SLICE_GDS),fake.*,$@,$(@D)/gds.log)

$(TOP)/final/vsr_top.png: $(TOP)/final/vsr_top.odb flow/picture.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(TOP_SLICE_LEF)" DEF=$(TOP)/final/vsr_top.def IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Flat timing across the hierarchy
# The top's and the slice's final netlists and parasitics, with each
# slice instance's parasitics read under its path. A level's netlist
# and parasitics come from its sign-off run where that run is newer
# than the level's final DEF, else from the level's own final stage.
# $(call level_file,LEVEL,SIGN-OFF FILE,FLOW FILE,FINAL DEF)
FLAT            := $(TOP)/flat
TOP_FINAL_DEF   := $(TOP)/final/vsr_top.def
SLICE_FINAL_DEF := $(SLICE)/final/vsr_slice.def
level_file       = $(if $(shell test $(BUILD)/signoff_$(1)/$(2) -nt $(4) && echo newer),$(BUILD)/signoff_$(1)/$(2),$(3))

# One session a mode, since a second SDC read into a session keeps the
# first one's exceptions.
flat-timing: $(TOP)/final/vsr_top.odb
	@mkdir -p $(FLAT)/func $(FLAT)/shift
	for mode in func:$(TOP_SDC) shift:$(TOP_SHIFT_SDC); do \
	    TOP_NETLIST=$(call level_file,top,layout/final.v,$(TOP)/final/vsr_top.v,$(TOP_FINAL_DEF)) \
	    SLICE_NETLIST=$(call level_file,slice,layout/final.v,$(SLICE)/final/vsr_slice.v,$(SLICE_FINAL_DEF)) \
	    TOP_SPEF_DIR=$(call level_file,top,parasitics,$(TOP)/final,$(TOP_FINAL_DEF)) \
	    SLICE_SPEF_DIR=$(call level_file,slice,parasitics,$(SLICE)/final,$(SLICE_FINAL_DEF)) \
	    HIER_REPORTS=$(TOP)/final MODES=$$mode REPORTS=$(FLAT)/$${mode%%:*} \
	    $(call layout,scripts/flat_timing.tcl,$(FLAT)/$${mode%%:*}/flat_timing.log) || exit 1; \
	done
	@cat $(FLAT)/func/flat_timing.rpt $(FLAT)/shift/flat_timing.rpt
	python3 scripts/check_flat_timing.py --report func:$(FLAT)/func/flat_timing.rpt --report shift:$(FLAT)/shift/flat_timing.rpt

# Sign-off of the final layout, whole or its timing alone
signoff-top: $(TOP)/final/vsr_top.gds
	$(call signoff_run,$(TOP_SIGNOFF),$(BUILD)/signoff_top,$(SIGNOFF_OPTIONS),$(SIGNOFF_TOP_JOBS))

signoff-top-timing: $(TOP)/final/vsr_top.odb
	$(call signoff_run,$(TOP_SIGNOFF),$(BUILD)/signoff_top_timing,--only slack$(comma)electrical$(comma)clocks)

# Equivalence of the top's routed netlist with its RTL, the slices boxes
# compared at their pins. The top has two clocks, so the job lists both
# and turns the control rule off; eqcheck then looks for no glitches.
# $(call equivalence_top,NETLIST,FOLDER,SYNTHESIS STAGES,RTL,LIBERTY)
define equivalence_top
	mkdir -p $(2)/inputs && \
	$(SYNTH_TOOL) ref --top vsr_top $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	    -o $(2)/inputs/reference.v $(4) > $(2)/reference.log 2>&1 && \
	tclsh tools/equiv.tcl $(2) vsr_top $(1) $(3) clk_core rst_n "scan_en scan_mode" \
	    "scan_out" "$(5)" $(THREADS) && \
	sed -i "s/^clock: .*/clock: ['clk_core', 'clk_reg']\ncontrol_rule: off/" $(2)/job.yaml && \
	cd "$$(realpath $(2))" && { $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; \
	echo "eqcheck exit $$status" | tee -a equiv.log; exit $$status; }
endef

.PHONY: equiv-top
equiv-top: $(TOP)/final/vsr_top.v
	$(call equivalence_top,$<,$(TOP)/equiv,$(TOP)/synth/stages,$(TOP_RTL),$(SS_LIB_FILES) $(abspath $(SLICE)/final/vsr_slice_ss.lib))

# Picture
$(TOP)/place/vsr_top.png: $(TOP)/place/vsr_top.odb flow/picture.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(TOP_SLICE_LEF)" DEF=$(TOP)/place/vsr_top.def IMAGE=$@ \
	$(call picture,flow/picture.tcl,$(@D)/picture.log)

# Early sign-off
early-top: $(TOP)/place/vsr_top.odb
	$(call signoff_early,$(TOP_SIGNOFF),$(TOP)/place/vsr_top.def,$(BUILD)/signoff_early_top)

# Own checks
# SLVT share at each level, the slice's utilization, the top's channels,
# and the placed top against its floorplan and scan targets.
TOP_CHECK_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS) $(TOP_SLICE_LEF)
SLICE_PLACED   = $(SLICE)/place/vsr_slice.def

# $(call run_check,SCRIPT AND ARGUMENTS,REPORT): every check runs, and a
# failure marks the target failed at its end.
run_check = python3 scripts/$(1) > $(CHECKS)/$(2).txt || touch $(CHECKS)/failed; cat $(CHECKS)/$(2).txt

check-top: $(TOP)/place/vsr_top.odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/failed
	@$(call run_check,check_vt_share.py --def $(TOP)/place/vsr_top.def,vt_share_top)
	@$(call run_check,check_vt_share.py --def $(SLICE_PLACED),vt_share_slice)
	@$(call run_check,check_utilization.py --def $(SLICE_PLACED) --lef $(SC_LEF) $(ADDITIONAL_LEFS),utilization_slice)
	@$(call run_check,check_channels.py --def $(TOP)/place/vsr_top.def --lef $(TOP_SLICE_LEF),channels_top)
	@$(call run_check,check_floorplan.py --def $(TOP)/place/vsr_top.def --lef $(TOP_CHECK_LEFS),floorplan_top)
	@test ! -e $(CHECKS)/failed

# Hold buffers of both final layouts: at most half of release 1.0's at
# each level (plan, section 18).
HOLD_LIMIT_SLICE := 1750
HOLD_LIMIT_TOP   := 2350
.PHONY: check-hold
check-hold: $(SLICE)/final/vsr_slice.def $(TOP)/final/vsr_top.def
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/failed
	@$(call run_check,check_hold_cells.py --def $(SLICE)/final/vsr_slice.def --max $(HOLD_LIMIT_SLICE) --name slice,hold_cells_slice)
	@$(call run_check,check_hold_cells.py --def $(TOP)/final/vsr_top.def --max $(HOLD_LIMIT_TOP) --name top,hold_cells_top)
	@test ! -e $(CHECKS)/failed

# Each check must pass on its good input and fail on its bad one.
test-scripts:
	python3 tests/scripts/run_tests.py --out $(CHECKS)/tests
	python3 tests/eco/test_eco_diff.py --out $(CHECKS)/eco_diff_tests

clean-top:
	rm -rf $(TOP) $(BUILD)/signoff_early_top $(BUILD)/signoff_top $(BUILD)/signoff_top_timing $(CHECKS)

CLEAN_TARGETS += clean-top
