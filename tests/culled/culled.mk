# =====================================================================
# culled.mk : slice cycles per culled run, RTL and netlist
# =====================================================================

.PHONY: culled-runs culled-runs-netlist test-culled-runs-bad

CULLED         := $(BUILD)/culled
CULLED_BENCH   := tests/culled/culled_runs_tb.sv
CULLED_MODELS  := $(sort $(wildcard models/*.sv))
CULLED_RTL     ?= $(SLICE_RTL)
CULLED_DIR     ?= $(CULLED)/rtl
CULLED_NETLIST ?= $(SLICE)/final/vsr_slice.v
CULLED_BAD     := $(CULLED)/bad

# $(call culled_run,FILES,FOLDER,OPTIONS): the bench on the slice in
# FILES; it passes when the run exits cleanly and its last line is PASS.
define culled_run
	@mkdir -p $(2)
	@printf '%s\n' $(abspath $(1) $(CULLED_BENCH)) > $(2)/files.f
	$(call four_state_run,$(2)/files.f,culled_runs_tb,,$(3),$(2)/culled.log)
	@grep -E '^(FIGURE|PASS|FAIL)' $(2)/culled.log
	@tail -n 1 $(2)/culled.log | grep -q '^PASS culled_runs_tb' \
	    || { echo "FAIL: the last line of $(2)/culled.log is no PASS"; exit 1; }
endef

culled-runs: $(CULLED_RTL) $(CULLED_MODELS) $(CULLED_BENCH)
	$(call culled_run,$(CULLED_RTL) $(CULLED_MODELS),$(CULLED_DIR))

# The netlist with the kit's cells and the memory models, scan_en and
# scan_mode held low. Cells without pins (fill, taps and decaps) are
# left out, as in the scan flush. The netlist is no prerequisite, so
# that this check never starts the layout; a missing netlist fails.
culled-runs-netlist: $(SCAN_CELL_MODELS) $(CULLED_MODELS) $(CULLED_BENCH)
	@test -f $(CULLED_NETLIST) || { echo "FAIL: no netlist $(CULLED_NETLIST)"; exit 1; }
	@mkdir -p $(CULLED)/netlist
	@sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(CULLED_NETLIST) > $(CULLED)/netlist/$(notdir $(CULLED_NETLIST))
	$(call culled_run,$(SCAN_CELL_MODELS) $(CULLED_MODELS) $(CULLED)/netlist/$(notdir $(CULLED_NETLIST)),$(CULLED)/netlist,$(SCAN_FLUSH_SIM_OPTIONS))

# A copy of the skip unit whose culled step waits for a cycle without a
# step, so that each culled run after a visible primitive takes two
# cycles. The run must fail on its cycle count.
test-culled-runs-bad: $(CULLED_RTL) $(CULLED_MODELS) $(CULLED_BENCH)
	@rm -rf $(CULLED_BAD)
	@mkdir -p $(CULLED_BAD)
	sed 's/^    assign culled_step   = active & walk_ok & (failed | run_culled);$$/    assign culled_step   = active \& walk_ok \& (failed | run_culled) \& ~sts_visible_q \& ~sts_culled_q;/' \
	    $(filter %/vsr_skip.sv,$(CULLED_RTL)) > $(CULLED_BAD)/vsr_skip.sv
	@if cmp -s $(filter %/vsr_skip.sv,$(CULLED_RTL)) $(CULLED_BAD)/vsr_skip.sv; then \
	    echo "WRONG: the culled step was not found in $(filter %/vsr_skip.sv,$(CULLED_RTL))"; exit 1; fi
	@if $(MAKE) --no-print-directory culled-runs CULLED_DIR=$(CULLED_BAD) \
	    CULLED_RTL="$(filter-out %/vsr_skip.sv,$(CULLED_RTL)) $(CULLED_BAD)/vsr_skip.sv" \
	    > $(CULLED_BAD)/make.log 2>&1; then \
	    echo "WRONG: the run passed with a culled step only after a cycle without a step"; exit 1; \
	elif ! grep -q '^FAIL culled_runs_tb: .*cycles per culled run' $(CULLED_BAD)/culled.log; then \
	    echo "WRONG: the run failed without the cycle count"; tail -5 $(CULLED_BAD)/make.log; exit 1; \
	fi
	@echo "caught:"; grep -E '^(FIGURE|FAIL)' $(CULLED_BAD)/culled.log | sed 's/^/    /'
