# Hand-off views and the full sign-off

HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func bist shift capture
HANDOFF_CORNERS = slow typ fast

# Abstract of the routed top, one corner a session
TOP_ABSTRACT = $(TOP_WORK)/abstract
TOP_CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_slow.lib
TOP_CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_fast.lib
TOP_CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_typ_1p20V_25C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_typ.lib
TOP_ABSTRACT_VARS = DESIGN_NAME=aurochs_fb PLATFORM_DIR=$(PLATFORM_DIR) \
  ODB_FILE=$(abspath $(TOP_ECO_RESULTS))/6_final.odb SDC_FILE=$(abspath $(TOP_ABSTRACT))/aurochs_fb.sdc \
  EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: abstract-aurochs_fb handoff handoff-fb_gather handoff-aurochs_fb signoff

abstract-aurochs_fb: route-aurochs_fb
	$(MAKE) --no-print-directory $(addprefix $(TOP_ABSTRACT)/aurochs_fb,.lef _slow.lib _fast.lib _typ.lib)

$(TOP_ABSTRACT)/aurochs_fb.sdc: $(TOP_ECO_RESULTS)/6_final.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# The top's pins lie on two edges and two layers, so its LEF keeps the
# layout's own obstructions rather than closing whole layers.
$(TOP_ABSTRACT)/aurochs_fb_slow.lib $(TOP_ABSTRACT)/aurochs_fb.lef &: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ABSTRACT)/aurochs_fb.sdc flow/common/abstract.tcl
	$(call pnr-script,flow/common/abstract.tcl,$(TOP_ABSTRACT)/slow.log,\
	  $(TOP_ABSTRACT_VARS) CORNER=slow LIB_FILES="$(TOP_CORNER_LIBS_slow)" LIB_OUT=$(abspath $(TOP_ABSTRACT))/aurochs_fb_slow.lib \
	  LEF_OUT=$(abspath $(TOP_ABSTRACT))/aurochs_fb.lef ABSTRACT_PIN_LAYER=Metal2 ABSTRACT_CLOSED_LAYERS="")

$(TOP_ABSTRACT)/aurochs_fb_%.lib: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ABSTRACT)/aurochs_fb.sdc flow/common/abstract.tcl
	$(call pnr-script,flow/common/abstract.tcl,$(TOP_ABSTRACT)/$*.log,\
	  $(TOP_ABSTRACT_VARS) CORNER=$* LIB_FILES="$(TOP_CORNER_LIBS_$*)" LIB_OUT=$(abspath $@))

# Views of one level, a row each: hand-off name, source, make target, flow
# stage and log: $(1) level, $(2) level folder, $(3) abstract, $(4) ECO results
# Every layout view is the ECO-patched database that sign-off reads.
handoff-views = \
  $(1)/$(1).odb,$(4)/6_final.odb,route-$(1),eco,$(4)/eco.log \
  $(1)/$(1).def,$(2)/final.def,route-$(1),eco,$(4)/eco.log \
  $(1)/$(1).v,$(2)/final.v,route-$(1),eco,$(4)/eco.log \
  $(1)/$(1).gds,$(2)/final.gds,route-$(1),eco-gds,$(2)/logs/$(PLATFORM)/$(1)/eco/6_1_merge.log \
  $(1)/$(1).lef,$(3)/$(1).lef,abstract-$(1),abstract-slow,$(3)/slow.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/lib/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib,abstract-$(1),abstract-$(corner),$(3)/$(corner).log) \
  $(foreach corner,$(TIMING_CORNERS),$(1)/spef/$(1)_$(corner).spef,$(2)/final_$(corner).spef,spef-$(1),extraction-$(corner),$(TIMING_WORK)/logs/spef_$(1)_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/sdc/$(mode).sdc,constraints/$(1)/$(mode).sdc,committed,-,-)

# Collect one level's views and its manifest: $(1) level, $(2) level folder,
# $(3) ECO results
define handoff-level
	for view in final.def final.v final.gds; do \
	  cmp -s $(2)/$$view $(3)/6_$$view \
	    || { echo "$(2)/$$view is not the ECO layout in $(3)"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$(1)
	@python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF)/$(1)/manifest.tsv $(call handoff-views,$(1),$(2),$(4),$(3))
endef

handoff-fb_gather: abstract-fb_gather spef-fb_gather
	$(call handoff-level,fb_gather,$(FB_FLOW),$(FB_ECO_RESULTS),$(FB_ABSTRACT))

handoff-aurochs_fb: abstract-aurochs_fb spef-aurochs_fb
	$(call handoff-level,aurochs_fb,$(TOP_WORK),$(TOP_ECO_RESULTS),$(TOP_ABSTRACT))

handoff: handoff-fb_gather handoff-aurochs_fb
	cat $(HANDOFF)/fb_gather/manifest.tsv > $(HANDOFF)/manifest.tsv
	grep -v '^#' $(HANDOFF)/aurochs_fb/manifest.tsv | tail -n +2 >> $(HANDOFF)/manifest.tsv
	rm $(HANDOFF)/fb_gather/manifest.tsv $(HANDOFF)/aurochs_fb/manifest.tsv
	@echo "Hand-off views of both levels in $(HANDOFF), listed in $(HANDOFF)/manifest.tsv"

# Every level to GDS, the sign-off of each, and the project's own checks
# The partition signs off first, since the top's run reads its views.
# Every step runs whatever an earlier one gave, and the target fails at the
# end if any did.
signoff: handoff
	status=0; \
	signoff run signoff/fb_gather.toml --out $(BUILD)/signoff/fb_gather || status=1; \
	signoff run signoff/aurochs_fb.toml --out $(BUILD)/signoff/aurochs_fb || status=1; \
	for check in targets flat-timing clock-report sim-routed; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
