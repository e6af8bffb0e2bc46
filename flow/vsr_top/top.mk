# =====================================================================
# top.mk : synthesis, floorplan, scan, grid and placement of the top
# =====================================================================

# Each stage has a folder of its own under build/vsr_top, holding its
# checkpoint, its log, its reports and the hash of its inputs. The slice
# enters as its abstract and its slow timing view.
TOP             := $(BUILD)/vsr_top
TOP_SDC         := constraints/vsr_top.sdc
TOP_SHIFT_SDC   := constraints/vsr_top_shift.sdc
TOP_SIGNOFF     ?= signoff/vsr_top.toml
TOP_UNITS       := vsr_sync vsr_rstsync vsr_ckgate vsr_mem_sp256x64 vsr_mem_rf128x64 \
                   vsr_ds vsr_arb vsr_mrg vsr_regs vsr_top
TOP_RTL         ?= $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv)
export SLICE_VIEW_DIR ?= $(SLICE)/views
TOP_SLICE_LEF   := $(SLICE_VIEW_DIR)/vsr_slice.lef
TOP_SLICE_LIB   := $(SLICE_VIEW_DIR)/vsr_slice_ss.lib
TOP_FLOW        := flow/platform.tcl flow/vsr_top/settings.tcl flow/vsr_top/views.tcl
TOP_WORDS       := $(LAYOUT_WORDS) $(SLICE_VIEW_DIR)
CHECKS          := $(BUILD)/scripts
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: synth-top floorplan-top scan-top pdn-top place-top picture-top early-top check-top test-scripts clean-top
synth-top:     $(TOP)/synth/vsr_top.v
floorplan-top: $(TOP)/floorplan/vsr_top.odb
scan-top:      $(TOP)/scan/vsr_top.odb
pdn-top:       $(TOP)/pdn/vsr_top.odb
place-top:     $(TOP)/place/vsr_top.odb
picture-top:   $(TOP)/place/vsr_top.png
top:           place-top picture-top check-top $(if $(wildcard $(TOP_SIGNOFF)),early-top)

# Synthesis
# The slice is a cell of its Liberty view, so its RTL stays out.
$(TOP)/synth/inputs.sha256: $(TOP_SLICE_LIB) FORCE
	$(call refresh_hash,$@,tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB),$(TOOL_VERSIONS) $(THREADS) $(SS_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_EFFORT))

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
	$(call refresh_hash,$@,$(TOP_FLOW) flow/scan.tcl flow/vsr_top/place.tcl $(TOP_SDC) $(TOP_SLICE_LIB) $<,$(TOP_WORDS))

$(TOP)/place/vsr_top.odb: $(TOP)/place/inputs.sha256
	INPUT=$(TOP)/pdn/vsr_top.odb CHECKPOINT=$@ REPORTS=$(@D) \
	$(call layout,flow/vsr_top/place.tcl,$(@D)/place.log)
	@cat $(@D)/place.rpt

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

# Each check must pass on its good input and fail on its bad one.
test-scripts:
	python3 tests/scripts/run_tests.py --out $(CHECKS)/tests

clean-top:
	rm -rf $(TOP) $(BUILD)/signoff_early_top $(CHECKS)

CLEAN_TARGETS += clean-top
