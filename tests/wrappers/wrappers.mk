# =====================================================================
# wrappers.mk : the gated memory wrappers against those of release 1.0
# =====================================================================

.PHONY: wrapper-check wrapper-proof test-wrapper-proof-bad wrapper-hit-path test-wrapper-hit-path-bad

WRAPPER_CHECK       := $(BUILD)/wrapper_check
WRAPPER_NAMES       := vsr_mem_rf64x64 vsr_mem_rf128x64 vsr_mem_sp128x64 vsr_mem_sp256x128 vsr_mem_sp256x64
WRAPPER_PROOF_DIR   ?= $(WRAPPER_CHECK)/proof
WRAPPER_PROOF_FILES := tests/wrappers/prove_wrapper.sh tests/wrappers/check_faulty.sh tests/wrappers/proof_step.sv \
                       tests/wrappers/rf_proof.sv tests/wrappers/sp_proof.sv rtl/vsr_ckgate.sv models/ICGx1_ASAP7_75t_L.sv \
                       $(foreach wrapper,$(WRAPPER_NAMES),rtl/$(wrapper).sv tests/wrappers/reference/$(wrapper)_ref.sv)

# The check for CI, under a minute: the proofs and cover runs of the five
# wrappers, and the faulty wrappers that the proof must refuse.
wrapper-check: wrapper-proof test-wrapper-proof-bad

# Each wrapper against its release 1.0 reference: k-induction of equal
# words, equal read data and gated clock pins, then a cover run that
# must reach a read of the tracked word after its write.
wrapper-proof: $(WRAPPER_PROOF_FILES)
	@passed=0; failed=0; \
	for wrapper in $(WRAPPER_NAMES); do \
	    for mode in prove cover; do \
	        dir=$(WRAPPER_PROOF_DIR)/$$wrapper-$$mode; \
	        if tests/wrappers/prove_wrapper.sh $$wrapper rtl/$$wrapper.sv $$dir $$mode && \
	            grep -q "DONE (PASS, rc=0)" $$dir/sby.log; then \
	            passed=$$((passed + 1)); echo "PASS  $$wrapper $$mode"; \
	        else \
	            failed=$$((failed + 1)); echo "FAIL  $$wrapper $$mode  $$(grep -m 1 -E 'failed assertion|unreached|ERROR|DONE' $$dir/sby.log)"; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-wrapper-proof-bad: $(WRAPPER_PROOF_FILES)
	tests/wrappers/check_faulty.sh $(WRAPPER_CHECK)/faulty

# =====================================================================
# Hit path before and after the gated wrappers
# =====================================================================

# The project's bench under hit_path_tb, built twice: with the release
# 1.0 wrappers (the references with their modules' names restored) and
# with rtl/ as it is. Each run must end in BENCH PASS and HITPATH PASS,
# and the two builds must print the same cycle counts. Takes two
# Verilator builds, several minutes each.
WRAPPER_HIT_DIR    ?= $(WRAPPER_CHECK)/hit_path
WRAPPER_HIT_RTL    ?= $(sort $(wildcard rtl/*.sv))
WRAPPER_HIT_MODELS ?= $(sort $(wildcard models/*.sv))
WRAPPER_HIT_BENCH  ?= tb/vsr_model_pkg.sv tb/vsr_tb.sv
WRAPPER_HIT_TESTS  ?= workload cache l2stress random,seed=1
WRAPPER_HIT_FLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4
WRAPPER_HIT_OLD    := $(filter-out $(foreach wrapper,$(WRAPPER_NAMES),%/$(wrapper).sv),$(WRAPPER_HIT_RTL)) \
                      $(foreach wrapper,$(WRAPPER_NAMES),$(WRAPPER_HIT_DIR)/release_1.0/$(wrapper).sv)

# $(call wrapper_hit_build,FOLDER,FILES)
define wrapper_hit_build
	@mkdir -p $(1)
	verilator $(WRAPPER_HIT_FLAGS) --top-module hit_path_tb -Mdir $(1)/obj -o hit_path_tb \
	    $(2) $(WRAPPER_HIT_MODELS) $(WRAPPER_HIT_BENCH) tests/wrappers/hit_path_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
endef

wrapper-hit-path: tests/wrappers/hit_path_tb.sv $(WRAPPER_HIT_RTL) $(WRAPPER_HIT_MODELS) $(WRAPPER_HIT_BENCH)
	@rm -rf $(WRAPPER_HIT_DIR)
	@mkdir -p $(WRAPPER_HIT_DIR)/release_1.0
	@for wrapper in $(WRAPPER_NAMES); do \
	    sed "s/^module $${wrapper}_ref (/module $$wrapper (/" tests/wrappers/reference/$${wrapper}_ref.sv \
	        > $(WRAPPER_HIT_DIR)/release_1.0/$$wrapper.sv; \
	    grep -q "^module $$wrapper (" $(WRAPPER_HIT_DIR)/release_1.0/$$wrapper.sv \
	        || { echo "no module $$wrapper in its reference"; exit 1; }; \
	done
	$(call wrapper_hit_build,$(WRAPPER_HIT_DIR)/before,$(WRAPPER_HIT_OLD))
	$(call wrapper_hit_build,$(WRAPPER_HIT_DIR)/after,$(WRAPPER_HIT_RTL))
	@passed=0; failed=0; \
	for run in $(WRAPPER_HIT_TESTS); do \
	    args=$$(echo test=$$run | sed 's/^/+/; s/,/ +/g'); name=$$(echo $$run | tr '=,' '-_'); \
	    for build in before after; do \
	        $(WRAPPER_HIT_DIR)/$$build/obj/hit_path_tb $$args +period_ns=1.25 > $(WRAPPER_HIT_DIR)/$$build/$$name.log 2>&1; \
	        grep '^HITPATH' $(WRAPPER_HIT_DIR)/$$build/$$name.log > $(WRAPPER_HIT_DIR)/$$build/$$name.hitpath; \
	    done; \
	    if grep -q '^BENCH PASS' $(WRAPPER_HIT_DIR)/before/$$name.log && grep -q '^BENCH PASS' $(WRAPPER_HIT_DIR)/after/$$name.log && \
	        [ "$$(tail -n 1 $(WRAPPER_HIT_DIR)/before/$$name.hitpath)" = "HITPATH PASS" ] && \
	        [ "$$(tail -n 1 $(WRAPPER_HIT_DIR)/after/$$name.hitpath)" = "HITPATH PASS" ] && \
	        cmp -s $(WRAPPER_HIT_DIR)/before/$$name.hitpath $(WRAPPER_HIT_DIR)/after/$$name.hitpath; then \
	        passed=$$((passed + 1)); echo "PASS  $$run  $$(grep -m 1 'entries written' $(WRAPPER_HIT_DIR)/after/$$name.hitpath)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$run"; \
	        grep -h -E 'BENCH FAIL|HITPATH [0-9]|HITPATH FAIL' $(WRAPPER_HIT_DIR)/before/$$name.log $(WRAPPER_HIT_DIR)/after/$$name.log; \
	        diff $(WRAPPER_HIT_DIR)/before/$$name.hitpath $(WRAPPER_HIT_DIR)/after/$$name.hitpath | head -10; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A copy of the output queue that drains an entry only into an empty
# output register: the function holds, but a record behind another takes
# 6 cycles to the output register. The count must fail on it.
WRAPPER_HIT_BAD := $(WRAPPER_CHECK)/hit_path_bad

test-wrapper-hit-path-bad: tests/wrappers/hit_path_tb.sv $(WRAPPER_HIT_RTL) $(WRAPPER_HIT_MODELS) $(WRAPPER_HIT_BENCH)
	@rm -rf $(WRAPPER_HIT_BAD)
	@mkdir -p $(WRAPPER_HIT_BAD)
	sed 's/^    assign drain = entry_ready\[head\] && !skid_valid;$$/    assign drain = entry_ready[head] \&\& !skid_valid \&\& !out_valid_q;/' \
	    $(filter %/vsr_oq.sv,$(WRAPPER_HIT_RTL)) > $(WRAPPER_HIT_BAD)/vsr_oq.sv
	@if cmp -s $(filter %/vsr_oq.sv,$(WRAPPER_HIT_RTL)) $(WRAPPER_HIT_BAD)/vsr_oq.sv; then \
	    echo "WRONG: the drain of vsr_oq was not found"; exit 1; fi
	$(call wrapper_hit_build,$(WRAPPER_HIT_BAD),$(filter-out %/vsr_oq.sv,$(WRAPPER_HIT_RTL)) $(WRAPPER_HIT_BAD)/vsr_oq.sv)
	@$(WRAPPER_HIT_BAD)/obj/hit_path_tb +test=random +seed=1 +period_ns=1.25 > $(WRAPPER_HIT_BAD)/random_seed-1.log 2>&1; \
	if [ "$$(grep '^HITPATH' $(WRAPPER_HIT_BAD)/random_seed-1.log | tail -n 1)" != "HITPATH FAIL" ]; then \
	    echo "WRONG: the hit-path count did not fail on the slow output queue"; exit 1; fi; \
	if ! grep -q '^HITPATH slice [0-9] FIFO read to output register, free: [0-9]* records in 6 cycles' $(WRAPPER_HIT_BAD)/random_seed-1.log; then \
	    echo "WRONG: the hit-path count failed without a free record of 6 cycles"; exit 1; fi; \
	echo "caught the slow output queue:"; grep -E '^HITPATH (slice . FIFO read to output register, free|[0-9])' $(WRAPPER_HIT_BAD)/random_seed-1.log | sed 's/^/    /'
