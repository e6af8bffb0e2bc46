# =====================================================================
# eco.mk : the ECO revision's sources, bench and layout stages
# =====================================================================

# The ECO revision is the frozen RTL and bench with the patches of this
# folder applied, ECO 1 then ECO 2, to copies under build/eco. The frozen
# files are never changed, so make still rebuilds the base's database.
ECO                := $(BUILD)/eco
ECO_RTL_PATCHES    := eco/eco1_slice.patch eco/eco2_top.patch
ECO_BENCH_PATCHES  := $(wildcard eco/eco1_bench.patch eco/eco2_bench.patch)
ECO_RTL_DIR        := $(ECO)/rtl
ECO_TB_DIR         := $(ECO)/tb

.PHONY: eco-rtl eco-tb

# $(call eco_copy,FOLDER,PATCHES): a fresh copy of FOLDER under build/eco
# with every patch applied; a patch that does not apply stops make.
define eco_copy
	@rm -rf $(ECO)/$(1)
	@mkdir -p $(ECO)
	@cp -r $(1) $(ECO)/$(1)
	@for patch in $(2); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; \
	done
	@if [ -n "$$(find $(ECO)/$(1) -name '*.rej')" ]; then echo "rejected hunks in $(ECO)/$(1)"; exit 1; fi
	@touch $@
endef

$(ECO_RTL_DIR)/.patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES)
	$(call eco_copy,rtl,$(ECO_RTL_PATCHES))

$(ECO_TB_DIR)/.patched: $(wildcard tb/*.sv) $(ECO_BENCH_PATCHES)
	$(call eco_copy,tb,$(ECO_BENCH_PATCHES))

eco-rtl: $(ECO_RTL_DIR)/.patched
eco-tb:  $(ECO_TB_DIR)/.patched

-include eco/eco_bench.mk
-include eco/eco_layout.mk
