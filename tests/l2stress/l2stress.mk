# =====================================================================
# l2stress.mk : the bench's l2stress case over seeds, RTL and netlists
# =====================================================================

# The bench's l2stress case builds a burst of L2 returns to one
# requester and checks that the burst was built (its DR-8 lines) before
# it checks the design under it. Whether the burst forms depends on the
# phase of the L2 model's burst window against the design's requests,
# which the seed and the register clock's phase set. These targets run
# the case in the four-state simulator for each seed of
# L2STRESS_SEED_LIST, on the RTL at each period of L2STRESS_PERIODS and
# on the final netlists of both levels at L2STRESS_NETLIST_PERIOD, and
# tests/l2stress/seeds.py sorts the runs (see that script). The check
# fails on any failure other than the case's own burst check, on a
# subject with no passing seed, and on a netlist run whose figures differ
# from the RTL run's. It does not replace the bench run of sign-off,
# which runs the case with its default seed only.
.PHONY: l2stress-seeds l2stress-seeds-eco test-l2stress-seeds-bad

L2STRESS_SEEDS          := $(BUILD)/l2stress_seeds
L2STRESS_SEED_LIST      ?= 1 2 3 4 5 6 7 8 9 10 11 12
L2STRESS_PERIODS        ?= 1.25
L2STRESS_NETLIST_PERIOD ?= 1.25
L2STRESS_JOBS           ?= 4
L2STRESS_SCRIPT         := tests/l2stress/seeds.py
L2STRESS_BENCH          := tb/vsr_model_pkg.sv tb/vsr_tb.sv

# $(call l2stress_runs,FILE LIST,PERIODS,FOLDER): one run a period and
# seed, L2STRESS_JOBS at a time, each log named pPERIOD_sSEED.log. A
# run's exit status is not read here: the script reads its log.
define l2stress_runs
	@for period in $(2); do for seed in $(L2STRESS_SEED_LIST); do echo "$$period $$seed"; done; done | \
	    xargs -P $(L2STRESS_JOBS) -n 2 sh -c '$(SIM_RUN) --timescale 1ns/1ps $(SCAN_FLUSH_SIM_OPTIONS) -f $(1) --top vsr_tb \
	    +test=l2stress +seed=$$1 +period_ns=$$0 > $(3)/p$$0_s$$1.log 2>&1 || true'
endef

# $(call l2stress_seeds,RTL,BENCH,SLICE NETLIST,TOP NETLIST,FOLDER)
define l2stress_seeds
	@test -f $(3) || { echo "FAIL: no netlist $(3)"; exit 1; }
	@test -f $(4) || { echo "FAIL: no netlist $(4)"; exit 1; }
	@rm -rf $(5)
	@mkdir -p $(5)/rtl $(5)/netlist
	@printf '%s\n' $(abspath $(1) $(SCAN_MACRO_MODELS) $(2)) > $(5)/rtl/files.f
	@sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(3) > $(5)/netlist/block_$(notdir $(3))
	@sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(4) > $(5)/netlist/$(notdir $(4))
	@printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(5)/netlist/block_$(notdir $(3)) \
	    $(5)/netlist/$(notdir $(4)) $(2)) > $(5)/netlist/files.f
	$(call l2stress_runs,$(5)/rtl/files.f,$(L2STRESS_PERIODS),$(5)/rtl)
	$(call l2stress_runs,$(5)/netlist/files.f,$(L2STRESS_NETLIST_PERIOD),$(5)/netlist)
	python3 $(L2STRESS_SCRIPT) --seeds $(L2STRESS_SEED_LIST) --reference rtl --report $(5)/seeds.txt \
	    --subject rtl $(5)/rtl $(shell echo $(L2STRESS_PERIODS) | tr ' ' ',') \
	    --subject netlist $(5)/netlist $(L2STRESS_NETLIST_PERIOD)
endef

# The base: the RTL and bench of this tree, the final netlists of both
# levels. The netlists are no prerequisite, so this check never starts
# the layout; a missing netlist fails.
l2stress-seeds: $(SCAN_CELL_MODELS) $(L2STRESS_SCRIPT)
	$(call l2stress_seeds,$(sort $(wildcard rtl/*.sv)),$(L2STRESS_BENCH),$(SLICE)/final/vsr_slice.v,$(TOP)/final/vsr_top.v,$(L2STRESS_SEEDS)/base)

# The ECO revision: its patched RTL and bench and its final netlists
l2stress-seeds-eco: $(SCAN_CELL_MODELS) $(L2STRESS_SCRIPT) eco-rtl eco-tb
	$(call l2stress_seeds,$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)),$(addprefix $(ECO_TB_DIR)/,$(notdir $(L2STRESS_BENCH))),$(ECO_SLICE)/final/vsr_slice.v,$(ECO_TOP)/final/vsr_top.v,$(L2STRESS_SEEDS)/eco)

# Bad inputs for the script, from two RTL runs of its own (seeds 1 and
# 4 at 1.25 ns): a netlist log with one DR-8 figure changed, and a log
# whose verdict is another failure. Each must fail for its own reason.
L2STRESS_BAD := $(L2STRESS_SEEDS)/bad
test-l2stress-seeds-bad: $(L2STRESS_SCRIPT)
	@rm -rf $(L2STRESS_BAD)
	@mkdir -p $(L2STRESS_BAD)/rtl $(L2STRESS_BAD)/netlist $(L2STRESS_BAD)/other
	@printf '%s\n' $(abspath $(sort $(wildcard rtl/*.sv)) $(SCAN_MACRO_MODELS) $(L2STRESS_BENCH)) > $(L2STRESS_BAD)/files.f
	$(MAKE) --no-print-directory l2stress-bad-runs L2STRESS_SEED_LIST="1 4"
	@sed -E '0,/^CHECK DR-8/s/, ([0-9]+) to its index assembler/, 9\1 to its index assembler/' \
	    $(L2STRESS_BAD)/rtl/p1.25_s4.log > $(L2STRESS_BAD)/netlist/p1.25_s4.log
	@cp $(L2STRESS_BAD)/rtl/p1.25_s1.log $(L2STRESS_BAD)/netlist/p1.25_s1.log
	@if cmp -s $(L2STRESS_BAD)/rtl/p1.25_s4.log $(L2STRESS_BAD)/netlist/p1.25_s4.log; then \
	    echo "WRONG: no DR-8 figure was changed"; exit 1; fi
	@if python3 $(L2STRESS_SCRIPT) --seeds 1 4 --reference rtl --report $(L2STRESS_BAD)/changed.txt \
	    --subject rtl $(L2STRESS_BAD)/rtl 1.25 --subject netlist $(L2STRESS_BAD)/netlist 1.25 > /dev/null; then \
	    echo "WRONG: a netlist run with a changed DR-8 figure passed"; exit 1; fi
	@grep -q '^FAIL netlist at 1.25 ns, seed 4: its BENCH and CHECK lines differ' $(L2STRESS_BAD)/changed.txt \
	    || { echo "WRONG: the changed figure failed for another reason"; cat $(L2STRESS_BAD)/changed.txt; exit 1; }
	@sed 's/^BENCH PASS$$/BENCH FAIL index assembler: a return was lost (test l2stress, cycle 9, time 9)/' \
	    $(L2STRESS_BAD)/rtl/p1.25_s4.log > $(L2STRESS_BAD)/other/p1.25_s4.log
	@cp $(L2STRESS_BAD)/rtl/p1.25_s1.log $(L2STRESS_BAD)/other/p1.25_s1.log
	@if python3 $(L2STRESS_SCRIPT) --seeds 1 4 --reference other --report $(L2STRESS_BAD)/other.txt \
	    --subject other $(L2STRESS_BAD)/other 1.25 > /dev/null; then \
	    echo "WRONG: a run failing on a design check passed"; exit 1; fi
	@grep -q '^FAIL other at 1.25 ns, seed 4: BENCH FAIL index assembler' $(L2STRESS_BAD)/other.txt \
	    || { echo "WRONG: the other failure was not named"; cat $(L2STRESS_BAD)/other.txt; exit 1; }
	@echo "caught:"; grep -h '^FAIL' $(L2STRESS_BAD)/changed.txt $(L2STRESS_BAD)/other.txt | sed 's/^/    /'

.PHONY: l2stress-bad-runs
l2stress-bad-runs:
	$(call l2stress_runs,$(L2STRESS_BAD)/files.f,1.25,$(L2STRESS_BAD)/rtl)
