# =====================================================================
# grade.mk : the 1 GHz speed grade, built in a patched copy
# =====================================================================

# The 800 MHz grade is frozen at release 1.1, so its files never
# change. The 1 GHz grade is a copy of them under build/1ghz/src with
# the patches of grade_1ghz/patches applied in the order of their names,
# and its own make runs there, with build/1ghz as its build folder. The
# sign-off command reads the grade's configurations from this folder, so
# the copy's make runs no sign-off of its own.
# Files are copied only where their content changed, so that the copy's
# own rules that compare dates see the same dates from run to run.
GRADE           := $(BUILD)/1ghz
GRADE_SRC       := $(GRADE)/src
GRADE_STAGE     := $(GRADE)/stage
GRADE_TREE      := Makefile rtl tb constraints flow tools scripts models eco tests formal designs signoff
GRADE_PATCHES   := $(sort $(wildcard grade_1ghz/patches/*.patch))
GRADE_SIGNOFF   := signoff/vsr_slice_1ghz.toml signoff/vsr_top_1ghz.toml
GRADE_MAKE       = $(MAKE) --no-print-directory -C $(GRADE_SRC) THREADS=$(THREADS) SLICE_SIGNOFF=none TOP_SIGNOFF=none

# Each make stages the copy in a folder named with its process number,
# since the steps of make signoff can start the grade's makes side by
# side; an unchanged copy is left as it is.
.PHONY: grade-src
grade-src:
	@stage=$(GRADE_STAGE).$$$$; rm -rf $$stage; mkdir -p $$stage $(GRADE_SRC) && \
	cp -r $(GRADE_TREE) $$stage/ && \
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $$stage < $$patch || { echo "$$patch does not apply"; rm -rf $$stage; exit 1; }; \
	done && \
	if [ -n "$$(find $$stage -name '*.rej' -o -name '*.orig')" ]; then echo "rejected hunks in $$stage"; exit 1; fi && \
	rsync -rlc --delete --exclude /build $$stage/ $(GRADE_SRC)/ && rm -rf $$stage
	@ln -sfn .. $(GRADE_SRC)/build

# Any target of the copy's make, with -1ghz added to its name: for
# example ``make place-slice-1ghz`` or ``make flat-timing-1ghz``.
%-1ghz: grade-src
	$(GRADE_MAKE) $*

# =====================================================================
# Sign-off of the grade
# =====================================================================

# The configurations name their files from this folder: the grade's
# layouts under build/1ghz and its sources under build/1ghz/src.
GRADE_SLICE_SIGNOFF     := signoff/vsr_slice_1ghz.toml
GRADE_SLICE_ECO_SIGNOFF := signoff/vsr_slice_1ghz_eco.toml
GRADE_TOP_SIGNOFF       := signoff/vsr_top_1ghz.toml
GRADE_TOP_ECO_SIGNOFF   := signoff/vsr_top_1ghz_eco.toml

.PHONY: early-slice-1ghz early-top-1ghz signoff-slice-1ghz signoff-slice-eco-1ghz signoff-top-1ghz signoff-top-eco-1ghz grade-layout
early-slice-1ghz: place-slice-1ghz
	$(call signoff_early,$(GRADE_SLICE_SIGNOFF),$(GRADE)/vsr_slice/place/vsr_slice.def,$(GRADE)/signoff_early_slice)

early-top-1ghz: place-top-1ghz
	$(call signoff_early,$(GRADE_TOP_SIGNOFF),$(GRADE)/vsr_top/place/vsr_top.def,$(GRADE)/signoff_early_top)

# Whole sign-offs of the final layouts, which these targets do not build
signoff-slice-1ghz:
	$(call signoff_run,$(GRADE_SLICE_SIGNOFF),$(GRADE)/signoff_slice,$(SIGNOFF_OPTIONS))

signoff-slice-eco-1ghz:
	$(call signoff_run,$(GRADE_SLICE_ECO_SIGNOFF),$(GRADE)/signoff_slice_eco,$(SIGNOFF_OPTIONS))

signoff-top-1ghz:
	$(call signoff_run,$(GRADE_TOP_SIGNOFF),$(GRADE)/signoff_top,$(SIGNOFF_OPTIONS),$(SIGNOFF_TOP_JOBS))

signoff-top-eco-1ghz:
	$(call signoff_run,$(GRADE_TOP_ECO_SIGNOFF),$(GRADE)/signoff_top_eco,$(SIGNOFF_OPTIONS),$(SIGNOFF_TOP_JOBS))

# SLVT share of the grade's final base layouts; check-top counts it on the
# placed ones and check-eco on the ECO revision's.
.PHONY: check-vt-1ghz
check-vt-1ghz:
	@failed=0; for def in $(GRADE)/vsr_slice/final/vsr_slice.def $(GRADE)/vsr_top/final/vsr_top.def; do \
	    output=$$(python3 scripts/check_vt_share.py --def $$def) || failed=1; echo "$$output" | tail -n 1; \
	done; exit $$failed

# Every layout of the grade, both levels and both revisions, in one make
# of the copy, so that no two makes build the same stage at once.
grade-layout: grade-src
	$(GRADE_MAKE) slice top eco-slice eco-top eco-rtl eco-tb

# The grade's steps of make signoff: its sign-offs follow the 800 MHz
# grade's in the sign-off lane, one whole run at a time, and its checks
# follow the 800 MHz grade's in the check lane.
GRADE_SIGNOFF_LANE := signoff-slice-1ghz signoff-slice-eco-1ghz signoff-top-1ghz signoff-top-eco-1ghz
GRADE_CHECK_LANE   := reset-4state-1ghz equiv-slice-1ghz equiv-eco-slice-1ghz scan-flush-1ghz check-top-1ghz \
                      check-hold-1ghz check-vt-1ghz equiv-top-1ghz checks-eco-1ghz check-eco-1ghz equiv-eco-top-1ghz \
                      culled-runs-1ghz culled-runs-netlist-1ghz l2stress-seeds-1ghz flat-timing-eco-1ghz flat-timing-1ghz
$(foreach step,$(GRADE_SIGNOFF_LANE) $(GRADE_CHECK_LANE),$(eval step_needs_$(step) := grade-layout))
step_needs_flat-timing-1ghz := grade-layout step-signoff-top-1ghz

step_before := step-$(lastword $(SIGNOFF_LANE))
$(foreach step,$(GRADE_SIGNOFF_LANE),$(eval $(call signoff_step,$(step),$(step_before)))$(eval step_before := step-$(step)))
step_before := step-$(lastword $(CHECK_LANE))
$(foreach step,$(GRADE_CHECK_LANE),$(eval $(call signoff_step,$(step),$(step_before)))$(eval step_before := step-$(step)))

SIGNOFF_STEPS += $(GRADE_SIGNOFF_LANE) $(GRADE_CHECK_LANE)
signoff: $(addprefix step-,$(GRADE_SIGNOFF_LANE) $(GRADE_CHECK_LANE))

# =====================================================================
# Continuous integration of the grade
# =====================================================================

# The grade's function checks, its flow through placement at both
# levels with early sign-off, equivalence of the placed slice, the
# placed-design checks and the culled-run test on RTL. The grade's RTL
# is that of the 800 MHz grade, which the first step checks, so the
# coverage and mutants that CI runs on the 800 MHz configurations are
# those of the grade's RTL as well; a grade whose RTL differs fails here
# until it gets its own.
.PHONY: ci-grade ci-grade-function ci-grade-layout
ci-grade: grade-src
	diff -r rtl $(GRADE_SRC)/rtl
	@$(MAKE) --no-print-directory ci-grade-function > $(GRADE)/ci_function.log 2>&1 & function=$$!; \
	    $(MAKE) --no-print-directory ci-grade-layout; layout=$$?; \
	    wait $$function; status=$$?; cat $(GRADE)/ci_function.log; \
	    [ $$layout -eq 0 ] && [ $$status -eq 0 ] && echo "ci-grade: every step passed"

ci-grade-function:
	$(SIGNOFF_TOOL) run $(GRADE_SLICE_SIGNOFF) --only lock,design,bench -j 4 --out $(GRADE)/ci_slice_function
	$(SIGNOFF_TOOL) run $(GRADE_TOP_SIGNOFF) --only lock,design,bench -j 4 --out $(GRADE)/ci_top_function

ci-grade-layout: grade-src
	$(GRADE_MAKE) place-slice views-slice
	$(MAKE) --no-print-directory early-slice-1ghz
	$(GRADE_MAKE) equiv-placed-slice
	$(GRADE_MAKE) place-top check-top culled-runs SLICE_VIEW_DIR=build/vsr_slice/views
	$(MAKE) --no-print-directory early-top-1ghz SLICE_VIEW_DIR=build/vsr_slice/views

# =====================================================================
# Hand-off views
# =====================================================================

# make handoff also takes the grade's views, from its final stages, into
# build/1ghz/handoff (REVISION/LEVEL as for the 800 MHz grade).
handoff: handoff-1ghz

# =====================================================================
# The bench's l2stress case over seeds, on the grade's RTL and netlists
# =====================================================================

# The copy's l2stress-seeds checks (tests/l2stress/l2stress.mk) with the
# grade's RTL at both periods and its final netlists at 1.0 ns, for both
# revisions; the netlists must exist.
.PHONY: l2stress-seeds-1ghz
l2stress-seeds-1ghz: grade-src
	$(GRADE_MAKE) l2stress-seeds l2stress-seeds-eco L2STRESS_PERIODS="1.25 1" L2STRESS_NETLIST_PERIOD=1 \
	    L2STRESS_JOBS=$(L2STRESS_JOBS)

# =====================================================================
# The bench's l2stress case at both periods, in four states
# =====================================================================

# The grade's RTL under the locked bench's l2stress case, event-ordered
# in the four-state simulator, at the 800 MHz and the 1 GHz period. At
# 1.0 ns the case's own check of its return burst fails (signoff/pending),
# so this target fails too; it is kept as the listed miss.
.PHONY: l2stress-4state-1ghz
L2STRESS_4STATE := $(GRADE)/l2stress_4state
l2stress-4state-1ghz: grade-src
	@mkdir -p $(L2STRESS_4STATE)
	@printf '%s\n' $(abspath $(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)) $(sort $(wildcard models/*.sv)) tb/vsr_model_pkg.sv tb/vsr_tb.sv) \
	    > $(L2STRESS_4STATE)/files.f
	@failed=0; for period in 1.25 1; do \
	    log=$(L2STRESS_4STATE)/l2stress_$$period.log; \
	    $(SIM_RUN) --timescale 1ns/1ps -f $(L2STRESS_4STATE)/files.f --top vsr_tb +test=l2stress +period_ns=$$period > $$log 2>&1; \
	    grep -m 1 "CHECK DR-8 16-bit stride 1, slice 0" $$log | sed "s/^/$$period ns: /"; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "$$period ns: BENCH PASS"; \
	    else echo "$$period ns: $$(grep -m 1 'BENCH FAIL' $$log || echo 'no verdict')"; failed=1; fi; \
	done; exit $$failed
