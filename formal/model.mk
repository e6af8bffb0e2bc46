# =====================================================================
# model.mk : build and run the Murphi protocol models
# =====================================================================

MODEL_DIR     := build/formal
MODEL_NAMES   := ptc_fill mrg_order
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 4
MODEL_LIBS    := -lpthread

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

# The model checker is Debian's rumur, installed on first use.
$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# The verifier exits with a nonzero status on an error, which stops make
# with the log kept for the trace.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	./$< > $@.tmp 2>&1 || (tail -n 40 $@.tmp; exit 1)
	mv $@.tmp $@
	grep -A 6 '^Status' $@
