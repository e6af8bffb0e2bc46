# =====================================================================
# checks.mk : scan-chain flush and four-state reset checks
# =====================================================================

.PHONY: scan-flush scan-flush-slice scan-flush-top test-scan-flush-bad reset-4state test-reset-4state-bad

# =====================================================================
# Scan-chain flush
# =====================================================================

SCAN_FLUSH               := build/scan_flush
SCAN_FLUSH_SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE)/final/vsr_slice.v) $(SLICE)/place/vsr_slice.v)
SCAN_FLUSH_TOP_NETLIST   ?= $(firstword $(wildcard $(TOP)/final/vsr_top.v) $(TOP)/place/vsr_top.v)
SCAN_FLUSH_SLICE_DIR     ?= $(SCAN_FLUSH)/slice
SCAN_FLUSH_TOP_DIR       ?= $(SCAN_FLUSH)/top
SCAN_FLUSH_BAD           := $(SCAN_FLUSH)/bad
SCAN_FLUSH_SCRIPTS       := tests/scan/scan_chains.py tests/scan/netlist.py tests/scan/liberty.py
SCAN_CELL_MODELS         := $(SCAN_FLUSH)/cells/asap7_lvt_cells.sv
SCAN_MACRO_MODELS        := $(sort $(wildcard models/*.sv))

# The cells' functions are the same at every corner.
scan_cell_liberty = $(call cell_libs,TT)

$(SCAN_CELL_MODELS): tests/scan/cell_models.py tests/scan/liberty.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py --liberty $(scan_cell_liberty) \
	    --empty $(PLATFORM_DIR)/verilog/stdcell/empty.v --skip ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L --out $@

# $(call scan_flush,NETLIST,BLOCK NETLIST,LEVEL SOURCE,FOLDER). Cells
# without pins (fill and taps) are left out of the simulated copies:
# they carry no function and took most of the top's run time.
define scan_flush
	@rm -rf $(4)
	@mkdir -p $(4)
	@python3 tests/scan/scan_chains.py --netlist $(1) $(if $(2),--block $(2)) --liberty $(scan_cell_liberty) \
	    --include $(4)/scan_chains.svh --report $(4)/scan_chains.txt > $(4)/scan_chains.log 2>&1; \
	    status=$$?; cat $(4)/scan_chains.log; exit $$status
	@sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(1) > $(4)/$(notdir $(1))
	$(if $(2),@sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(2) > $(4)/block_$(notdir $(2)))
	@printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(if $(2),$(4)/block_$(notdir $(2))) \
	    $(4)/$(notdir $(1)) $(3) tests/scan/scan_flush_tb.sv) > $(4)/files.f
	$(call four_state_run,$(4)/files.f,scan_flush_tb,$(4),$(SCAN_FLUSH_SIM_OPTIONS),$(4)/flush.log)
	@tail -n 1 $(4)/flush.log
endef

scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice: $(SCAN_CELL_MODELS) $(SCAN_FLUSH_SCRIPTS)
	$(call scan_flush,$(SCAN_FLUSH_SLICE_NETLIST),,tests/scan/slice/scan_flush_level.sv,$(SCAN_FLUSH_SLICE_DIR))

scan-flush-top: $(SCAN_CELL_MODELS) $(SCAN_FLUSH_SCRIPTS)
	$(call scan_flush,$(SCAN_FLUSH_TOP_NETLIST),$(SCAN_FLUSH_SLICE_NETLIST),tests/scan/top/scan_flush_level.sv,$(SCAN_FLUSH_TOP_DIR))

# Two faulty copies of the slice's netlist on its chain to scan_out[3]:
# one flop's scan enable tied low, which the flush must show, and two
# flops' scan inputs exchanged, which cuts a loop of flops off the chain
# and which the trace must refuse. Each must fail for its own reason.
test-scan-flush-bad: $(SCAN_CELL_MODELS) $(SCAN_FLUSH_SCRIPTS)
	@rm -rf $(SCAN_FLUSH_BAD)
	@mkdir -p $(SCAN_FLUSH_BAD)
	python3 tests/scan/scan_chains.py --netlist $(SCAN_FLUSH_SLICE_NETLIST) --liberty $(scan_cell_liberty) \
	    --damage enable:$(SCAN_FLUSH_BAD)/vsr_slice_enable.v --damage swap:$(SCAN_FLUSH_BAD)/vsr_slice_swap.v
	@for case in "enable:SCAN FLUSH FAIL" "swap:on no chain"; do \
	    fault=$${case%%:*}; reason=$${case#*:}; log=$(SCAN_FLUSH_BAD)/$$fault.log; \
	    if $(MAKE) --no-print-directory scan-flush-slice SCAN_FLUSH_SLICE_NETLIST=$(SCAN_FLUSH_BAD)/vsr_slice_$$fault.v \
	        SCAN_FLUSH_SLICE_DIR=$(SCAN_FLUSH_BAD)/$$fault > $$log 2>&1; then \
	        echo "WRONG $$fault fault: the flush passed"; exit 1; \
	    elif ! grep -q "$$reason" $$log; then \
	        echo "WRONG $$fault fault: failed without '$$reason'"; tail -5 $$log; exit 1; \
	    fi; \
	    echo "caught $$fault fault:"; grep -E "FAIL|problem|shows" $$log | head -4 | sed 's/^/    /'; \
	done

# =====================================================================
# Four-state reset
# =====================================================================

RESET_4STATE     := build/reset_4state
RESET_4STATE_DIR ?= $(RESET_4STATE)/good
RESET_4STATE_RTL ?= $(sort $(wildcard rtl/*.sv)) $(SCAN_MACRO_MODELS)
RESET_4STATE_BAD := $(RESET_4STATE)/bad

reset-4state: $(RESET_4STATE_RTL) tests/reset/reset_4state_tb.sv
	@mkdir -p $(RESET_4STATE_DIR)
	@printf '%s\n' $(abspath $(RESET_4STATE_RTL) tests/reset/reset_4state_tb.sv) > $(RESET_4STATE_DIR)/files.f
	$(call four_state_run,$(RESET_4STATE_DIR)/files.f,reset_4state_tb,,$(RESET_SIM_OPTIONS),$(RESET_4STATE_DIR)/reset.log)
	@tail -n 1 $(RESET_4STATE_DIR)/reset.log

# A copy of vsr_top.sv whose spare request entry keeps no reset; the
# run must name an unknown output.
test-reset-4state-bad: rtl/vsr_top.sv
	@mkdir -p $(RESET_4STATE_BAD)
	sed '/^ *spare_valid *<= *1.b0;$$/d' rtl/vsr_top.sv > $(RESET_4STATE_BAD)/vsr_top.sv
	@if cmp -s rtl/vsr_top.sv $(RESET_4STATE_BAD)/vsr_top.sv; then \
	    echo "WRONG: the reset of spare_valid was not found in rtl/vsr_top.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory reset-4state RESET_4STATE_DIR=$(RESET_4STATE_BAD) \
	    RESET_4STATE_RTL="$(filter-out rtl/vsr_top.sv,$(RESET_4STATE_RTL)) $(RESET_4STATE_BAD)/vsr_top.sv" \
	    > $(RESET_4STATE_BAD)/make.log 2>&1; then \
	    echo "WRONG: the run passed without the reset of spare_valid"; exit 1; \
	elif ! grep -q "first unknown output" $(RESET_4STATE_BAD)/make.log; then \
	    echo "WRONG: the run failed without naming an unknown output"; tail -5 $(RESET_4STATE_BAD)/make.log; exit 1; \
	fi
	@echo "caught:"; grep -m 1 "first unknown output" $(RESET_4STATE_BAD)/make.log | sed 's/^/    /'

# =====================================================================
# Placed-design checks of the flow, on a faulty constraint file
# =====================================================================

FLOW_CHECKS_BAD := $(BUILD)/flow_checks

# The placed slice with a constraint that names no port and an output
# without its delay: the checks that stop the flow must name both.
test-flow-checks: $(SLICE)/place/vsr_slice.odb
	@rm -rf $(FLOW_CHECKS_BAD)
	@mkdir -p $(FLOW_CHECKS_BAD)
	@if INPUT=$< SDC=tests/cases/flow/vsr_slice_unmatched.sdc REPORT=$(FLOW_CHECKS_BAD)/checks.rpt \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit tests/flow/check_placed.tcl \
	    > $(FLOW_CHECKS_BAD)/checks.log 2>&1; then \
	    echo "WRONG: the placed-design checks passed a faulty constraint file"; exit 1; \
	fi
	@grep -q "constraint matches nothing" $(FLOW_CHECKS_BAD)/checks.rpt
	@grep -q "unconstrained endpoint: out_rec_valid" $(FLOW_CHECKS_BAD)/checks.rpt
	@echo "caught:"; sed 's/^/    /' $(FLOW_CHECKS_BAD)/checks.rpt

# The decap placement check on the placed slice: decaps placed, then
# moved off the site grid, onto a flop, turned, unfixed and into a spare
# cell's padding, one at a time; the check must name each fault.
test-decap-check-bad: $(SLICE)/place/vsr_slice.odb
	@rm -rf $(FLOW_CHECKS_BAD)/decap
	@mkdir -p $(FLOW_CHECKS_BAD)/decap
	INPUT=$< REPORTS=$(FLOW_CHECKS_BAD)/decap \
	$(call layout,tests/flow/decap_check_bad.tcl,$(FLOW_CHECKS_BAD)/decap/decap_check_bad.log)
	@grep -i "caught\|seen" $(FLOW_CHECKS_BAD)/decap/decap_check_bad.log | head -10

# =====================================================================
# Continuous integration
# =====================================================================

CI_DIR := build/ci

# Function checks at both levels (with coverage and mutants, since the
# RTL is frozen), the slice's flow through placement with its checks,
# equivalence of the placed slice with its RTL, the top placed on the
# slice's views, early sign-off at both levels, and the project's own
# checks, each against a faulty input as well. The function checks run
# beside the layout, four threads each, and the 1 GHz grade's checks
# (ci-grade, in grade_1ghz/grade.mk) beside both.
.PHONY: ci ci-function ci-layout ci-checks equiv-placed-slice
ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	    $(MAKE) --no-print-directory ci-grade > $(CI_DIR)/grade.log 2>&1 & grade=$$!; \
	    $(MAKE) --no-print-directory ci-layout ci-checks; layout=$$?; \
	    wait $$function; status=$$?; wait $$grade; grade_status=$$?; \
	    cat $(CI_DIR)/function.log $(CI_DIR)/grade.log; \
	    [ $$layout -eq 0 ] && [ $$status -eq 0 ] && [ $$grade_status -eq 0 ] && echo "ci: every step passed"

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF_TOOL) run $(SLICE_SIGNOFF) --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_DIR)/slice_function \
	    > $(CI_DIR)/slice_function.log 2>&1 & slice=$$!; \
	    $(SIGNOFF_TOOL) run $(TOP_SIGNOFF) --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_DIR)/top_function \
	    > $(CI_DIR)/top_function.log 2>&1 & top=$$!; \
	    wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	    cat $(CI_DIR)/slice_function.log $(CI_DIR)/top_function.log; \
	    [ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]

ci-layout:
	$(MAKE) --no-print-directory place-slice views-slice early-slice
	$(MAKE) --no-print-directory equiv-placed-slice
	$(MAKE) --no-print-directory place-top early-top check-top SLICE_VIEW_DIR=$(SLICE)/views

ci-checks:
	$(MAKE) --no-print-directory test-scripts test-flow-checks test-decap-check-bad reset-4state test-reset-4state-bad wrapper-check \
	    test-l2stress-seeds-bad
	$(MAKE) --no-print-directory scan-flush-slice test-scan-flush-bad \
	    SCAN_FLUSH_SLICE_NETLIST=$(SLICE)/place/vsr_slice.v

equiv-placed-slice: $(SLICE)/place/vsr_slice.odb
	$(call equivalence,vsr_slice,$(SLICE)/place/vsr_slice.v,$(SLICE)/equiv_placed,$(SLICE)/synth/stages,clk_core,rst_n,scan_en scan_mode,scan_out,$(SS_LIB_FILES),$(SLICE_RTL))

# =====================================================================
# Sign-off of every level
# =====================================================================

# Both levels of both revisions from the committed files to GDS, the
# sign-off command on each and the project's own checks on the final
# netlists. Every step runs, and the target fails at its end if any step
# failed; each step's output is in build/signoff_steps/STEP.log and its
# outcome in STEP.result.
#
# The steps go in two lanes, so that with ``make -j 2 signoff`` a lane
# can run beside the layout stages that it does not need:
# - the sign-off lane runs the four whole sign-offs one after the other
#   (slice, ECO slice, top, ECO top), each once its layout is built;
# - the check lane runs the project's own checks one after the other,
#   each once its layout is built; flat timing of the base reads the
#   base top's sign-off netlist and parasitics, so it waits for that run.
# The slice's sign-offs run beside the top's layout stages, the top's
# after every layout: ``make -j 2 signoff SIGNOFF_JOBS=7
# SIGNOFF_TOP_JOBS=12 SIGNOFF_OPTIONS=--release`` makes the release runs
# with eight layout threads, seven jobs for each slice sign-off and
# twelve for each top sign-off.
.PHONY: signoff signoff-slice signoff-slice-eco signoff-top-eco
signoff-slice: $(SLICE)/final/vsr_slice.gds
	$(call signoff_run,$(SLICE_SIGNOFF),$(BUILD)/signoff_slice,$(SIGNOFF_OPTIONS))

# The ECO configurations read the patched RTL and bench under build/eco.
signoff-slice-eco: eco-slice eco-rtl eco-tb
	$(call signoff_run,signoff/vsr_slice_eco.toml,$(BUILD)/signoff_slice_eco,$(SIGNOFF_OPTIONS))

signoff-top-eco: eco-top eco-rtl eco-tb
	$(call signoff_run,signoff/vsr_top_eco.toml,$(BUILD)/signoff_top_eco,$(SIGNOFF_OPTIONS),$(SIGNOFF_TOP_JOBS))

SIGNOFF_LANE := signoff-slice signoff-slice-eco signoff-top signoff-top-eco
CHECK_LANE   := reset-4state equiv-slice equiv-eco-slice scan-flush check-top check-hold equiv-top \
                checks-eco check-eco equiv-eco-top l2stress-seeds l2stress-seeds-eco flat-timing-eco flat-timing
SIGNOFF_STEPS := $(SIGNOFF_LANE) $(CHECK_LANE)
STEP_DIR     := $(BUILD)/signoff_steps

# Layout each step needs, built by this make before the step starts
step_needs_signoff-slice     := slice
step_needs_signoff-slice-eco := eco-slice
step_needs_signoff-top       := top
step_needs_signoff-top-eco   := eco-top
step_needs_checks-eco        := eco-top
step_needs_equiv-slice       := slice
step_needs_equiv-eco-slice   := eco-slice
step_needs_scan-flush        := top
step_needs_check-top         := top
step_needs_check-hold        := top
step_needs_equiv-top         := top
step_needs_check-eco         := eco-top
step_needs_equiv-eco-top     := eco-top
step_needs_l2stress-seeds     := top
step_needs_l2stress-seeds-eco := eco-top
step_needs_flat-timing-eco   := eco-top
step_needs_flat-timing       := top step-signoff-top

# A step: its layout, then the step before it in its lane (order only),
# then the step itself, by a make of its own whose outcome is recorded
# and never stops this make.
# $(call signoff_step,STEP,STEP BEFORE IT)
define signoff_step
.PHONY: step-$(1)
step-$(1): $(step_needs_$(1)) | $(2)
	@mkdir -p $(STEP_DIR)
	@echo "signoff step $(1): started $$$$(date -u +%H:%M)"
	@if $(MAKE) --no-print-directory $(1) > $(STEP_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	echo $$$$result > $(STEP_DIR)/$(1).result; echo "signoff step $(1): $$$$result $$$$(date -u +%H:%M)"
endef
step_before :=
$(foreach lane,$(SIGNOFF_LANE) - $(CHECK_LANE),$(if $(filter -,$(lane)),$(eval step_before :=),$(eval $(call signoff_step,$(lane),$(step_before)))$(eval step_before := step-$(lane))))

signoff: $(addprefix step-,$(SIGNOFF_STEPS))
	@rm -f $(STEP_DIR)/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	    printf '%-18s %s\n' $$step "$$(cat $(STEP_DIR)/$$step.result 2>/dev/null || echo 'FAIL (no result)')" >> $(STEP_DIR)/summary.txt; \
	done
	@cat $(STEP_DIR)/summary.txt
	@if grep -q FAIL $(STEP_DIR)/summary.txt; then echo "signoff: failed: $$(grep FAIL $(STEP_DIR)/summary.txt | cut -d' ' -f1 | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every step passed"
