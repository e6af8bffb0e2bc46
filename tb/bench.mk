# =====================================================================
# bench.mk : testbench runs under Verilator and the four-state simulator
# =====================================================================

BENCH_DIR     := build/bench
BENCH_TOP     := vsr_tb
BENCH_SOURCES := tb/vsr_model_pkg.sv tb/vsr_tb.sv
BENCH_RTL     := $(filter-out $(BENCH_SOURCES),$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
BENCH_FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 0

# one plusargs entry a run, words joined by commas; a run may hold
# several cases, joined by '+' (the sign-off takes twelve runs at most)
BENCH_RUNS := test=smoke \
              test=random,seed=1 \
              test=random,seed=2 \
              test=workload \
              test=cache \
              test=errors+regs \
              test=softreset+softhold \
              test=order \
              test=l2stress \
              test=bounds \
              test=reset+rstreturn+rstdrain \
              test=shortdraw

.PHONY: bench bench-build bench-4state unit

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	    $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/$(BENCH_TOP) $$args +period_ns=1.25 > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); printf 'PASS  %-20s %6.1f s\n' "$$run" $$seconds; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL  %-20s %6.1f s  %s\n' "$$run" $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-4state: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/fourstate
	@printf '%s\n' $(abspath $(BENCH_RTL) $(BENCH_SOURCES)) > $(BENCH_DIR)/fourstate/files.f
	$(SIM_RUN) --timescale 1ns/1ps -f $(BENCH_DIR)/fourstate/files.f --top $(BENCH_TOP) +test=smoke +period_ns=1.25 > $(BENCH_DIR)/fourstate/smoke.log 2>&1; \
	    tail -n 3 $(BENCH_DIR)/fourstate/smoke.log; [ "$$(grep -v '^- ' $(BENCH_DIR)/fourstate/smoke.log | tail -n 1)" = "BENCH PASS" ]

# Unit benches, one a unit, each built on its own; a bench passes when it
# exits cleanly and its last line starts with PASS.
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))

unit:
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    top=$$(basename $$bench .sv); dir=$(BENCH_DIR)/unit/$$top; mkdir -p $$dir; \
	    if verilator $(BENCH_FLAGS) --top-module $$top -Mdir $$dir/obj -o $$top \
	            $(BENCH_RTL) $$bench > $$dir/build.log 2>&1 && \
	        $$dir/obj/$$top > $$dir/run.log 2>&1 && \
	        grep -v '^- ' $$dir/run.log | tail -n 1 | grep -q '^PASS '; then \
	        passed=$$((passed + 1)); echo "PASS  $$top"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$top  $$(grep -m 1 -E 'ERROR|FAIL|%Error' $$dir/run.log $$dir/build.log | head -n 1)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
