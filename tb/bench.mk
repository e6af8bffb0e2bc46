# =====================================================================
# bench.mk : testbench runs under Verilator and the four-state simulator
# =====================================================================

BENCH_DIR     := build/bench
BENCH_TOP     := vsr_tb
BENCH_SOURCES := tb/vsr_model_pkg.sv tb/vsr_tb.sv
BENCH_RTL     := $(filter-out $(BENCH_SOURCES),$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
BENCH_FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 0

# one plusargs entry a run, words joined by commas
BENCH_RUNS := test=smoke \
              test=random,seed=1 \
              test=random,seed=2 \
              test=workload \
              test=cache \
              test=errors \
              test=softreset \
              test=regs \
              test=order \
              test=l2stress \
              test=bounds \
              test=reset

.PHONY: bench bench-build bench-4state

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
