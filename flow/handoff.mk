# =====================================================================
# handoff.mk : hand-off views of both levels and both revisions
# =====================================================================

# make handoff puts the views of each revision and level under
# build/handoff/REVISION/LEVEL: GDS, LEF, Liberty and SPEF at each
# corner, netlist and the constraints of each mode. The base takes them
# from build/vsr_slice/final and build/vsr_top/final, the ECO revision
# from build/eco/vsr_slice/final and build/eco/vsr_top/final. The top's
# abstract and timing views, which its flow does not write, are made
# here from its final database.
#
# Hazard: the views are taken from the final stages as they stand, and
# no layout stage is started from here. A sub-make reads this file
# without the flow's rules, so that the final outputs are plain files
# to it; build them first (make slice top, and the ECO stage). A
# revision whose final outputs are missing fails with their list, and
# no view of the other revision is taken in their place.
HANDOFF           := $(BUILD)/handoff
HANDOFF_CORNERS   := ss ff tt
HANDOFF_MODES     := func shift
HANDOFF_REVISIONS := base eco

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

ifndef HANDOFF_PACKAGE

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)):
	@$(MAKE) --no-print-directory -f flow/handoff.mk $@ HANDOFF_PACKAGE=1 BUILD=$(BUILD) THREADS=$(THREADS)

else

include tools/tools.mk

# A view that fails halfway is not left to look newer than its source.
.DELETE_ON_ERROR:

# Final stages of each revision
HANDOFF_FINAL_base_vsr_slice := $(BUILD)/vsr_slice/final
HANDOFF_FINAL_base_vsr_top   := $(BUILD)/vsr_top/final
HANDOFF_FINAL_eco_vsr_slice  := $(BUILD)/eco/vsr_slice/final
HANDOFF_FINAL_eco_vsr_top    := $(BUILD)/eco/vsr_top/final

# Constraints of each level and mode; both revisions have the same.
HANDOFF_SDC_vsr_slice_func  := constraints/vsr_slice.sdc
HANDOFF_SDC_vsr_slice_shift := constraints/vsr_slice_shift.sdc
HANDOFF_SDC_vsr_top_func    := constraints/vsr_top.sdc
HANDOFF_SDC_vsr_top_shift   := constraints/vsr_top_shift.sdc

# $(call handoff_copy,VIEW,SOURCE): a copy of SOURCE, redone when SOURCE
# is newer. The copy is moved into place whole.
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
HANDOFF_SOURCES_$(3) += $(2)
HANDOFF_VIEWS_$(3)   += $(1)
HANDOFF_LIST_$(3)    += $(patsubst $(HANDOFF)/$(3)/%,%,$(1)):$(2)
endef

# $(call handoff_slice,REVISION): the slice's views are the final
# stage's files. ASAP7 has one set of extraction rules, so the one SPEF
# of the final stage stands for every corner.
define handoff_slice
$(foreach view,gds lef v,$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_slice/vsr_slice.$(view),$(HANDOFF_FINAL_$(1)_vsr_slice)/vsr_slice.$(view),$(1))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_slice/vsr_slice_$(corner).lib,$(HANDOFF_FINAL_$(1)_vsr_slice)/vsr_slice_$(corner).lib,$(1))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_slice/vsr_slice_$(corner).spef,$(HANDOFF_FINAL_$(1)_vsr_slice)/vsr_slice.spef,$(1))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_slice/vsr_slice_view_$(corner).sdc,$(HANDOFF_FINAL_$(1)_vsr_slice)/vsr_slice_$(corner).sdc,$(1))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_slice/vsr_slice_$(mode).sdc,$(HANDOFF_SDC_vsr_slice_$(mode)),$(1))))
endef

# $(call handoff_top,REVISION): GDS, netlist and SPEF are the final
# stage's files; the abstract and the timing views are written from its
# database, the latter on the same revision's slice views.
define handoff_top
$(foreach view,gds v,$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_top/vsr_top.$(view),$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.$(view),$(1))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_top/vsr_top_$(corner).spef,$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.spef,$(1))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/vsr_top/vsr_top_$(mode).sdc,$(HANDOFF_SDC_vsr_top_$(mode)),$(1))))

$(HANDOFF)/$(1)/vsr_top/vsr_top.lef: $(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb flow/platform.tcl flow/vsr_top/abstract.tcl
	@mkdir -p $$(@D)/logs
	INPUT=$$< VIEW=$$@ \
	$$(call layout,flow/vsr_top/abstract.tcl,$$(@D)/logs/abstract.log)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/vsr_top/vsr_top_$(corner).lib: $(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb $(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.spef \
    $(HANDOFF_FINAL_$(1)_vsr_slice)/vsr_slice_$(corner).lib $(HANDOFF_SDC_vsr_top_func) \
    flow/platform.tcl flow/vsr_top/settings.tcl flow/vsr_top/timing_view.tcl
	@mkdir -p $$(@D)/logs
	INPUT=$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb SPEF=$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.spef \
	SLICE_VIEW_DIR=$(HANDOFF_FINAL_$(1)_vsr_slice) SDC=$(HANDOFF_SDC_vsr_top_func) VIEW=$$@ CORNER=$(corner) \
	$$(call layout,flow/vsr_top/timing_view.tcl,$$(@D)/logs/timing_view_$(corner).log)
	@rm -f $$(basename $$@).sdc
)
HANDOFF_SOURCES_$(1) += $(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb $(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.spef
HANDOFF_VIEWS_$(1)   += $(HANDOFF)/$(1)/vsr_top/vsr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/vsr_top/vsr_top_$(corner).lib)
HANDOFF_LIST_$(1)    += vsr_top/vsr_top.lef:$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb \
                        $(foreach corner,$(HANDOFF_CORNERS),vsr_top/vsr_top_$(corner).lib:$(HANDOFF_FINAL_$(1)_vsr_top)/vsr_top.odb)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_slice,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top,$(revision))))

# $(call handoff_revision,REVISION): the revision's views and a list of
# each view's source, or a failure that names the missing sources.
define handoff_revision
HANDOFF_MISSING_$(1) := $$(sort $$(foreach source,$$(HANDOFF_SOURCES_$(1)),$$(if $$(wildcard $$(source)),,$$(source))))

ifeq ($$(HANDOFF_MISSING_$(1)),)
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/views.txt

$(HANDOFF)/$(1)/views.txt: $$(HANDOFF_VIEWS_$(1)) flow/handoff.mk
	@{ echo "Hand-off views of revision $(1), written by make handoff (flow/handoff.mk)."; \
	   echo "ASAP7 has one set of extraction rules: the SPEF of every corner is the one extraction."; \
	   echo; printf '%s\n' $$(HANDOFF_LIST_$(1)) | sed 's/:/  from  /'; } > $$@
	@echo "handoff $(1): $$(words $$(HANDOFF_VIEWS_$(1))) views in $(HANDOFF)/$(1)"
else
handoff-$(1):
	@echo "handoff $(1): FAIL, the final stages' outputs below are missing:"
	@printf '    %s\n' $$(HANDOFF_MISSING_$(1))
	@echo "handoff $(1): build them first; no view of another revision is taken in their place."
	@exit 1
endif
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

endif
