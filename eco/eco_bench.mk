# =====================================================================
# eco_bench.mk : bench runs of the ECO revision
# =====================================================================

# The patched bench on the patched RTL, built and run by bench.mk's own
# rules, every base run with the same plusargs, in build/eco/bench.
ECO_BENCH_DIR     := $(ECO)/bench
ECO_BENCH_SOURCES := $(ECO_TB_DIR)/vsr_model_pkg.sv $(ECO_TB_DIR)/vsr_tb.sv
ECO_BENCH_VARS     = BENCH_DIR=$(ECO_BENCH_DIR) BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
                     BENCH_RTL="$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)) $(sort $(wildcard models/*.sv))"

.PHONY: bench-eco bench-eco-build

bench-eco-build: eco-rtl eco-tb
	@$(MAKE) --no-print-directory bench-build $(ECO_BENCH_VARS)

bench-eco: eco-rtl eco-tb
	@$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS)
