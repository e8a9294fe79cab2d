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

# Collect one level's views: $(1) level, $(2) abstract folder
define handoff-level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/lib $(HANDOFF)/$(1)/spef $(HANDOFF)/$(1)/sdc
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def $(HANDOFF)/$(1)/
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/$(1)_$(corner).lib $(HANDOFF)/$(1)/lib/;)
	$(foreach corner,$(TIMING_CORNERS),cp $(BUILD)/$(1)/final_$(corner).spef $(HANDOFF)/$(1)/spef/;)
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(1)/$(mode).sdc $(HANDOFF)/$(1)/sdc/;)
	cd $(HANDOFF)/$(1) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "Views of $(1) in $(HANDOFF)/$(1)"
endef

handoff-fb_gather: abstract-fb_gather spef-fb_gather
	$(call handoff-level,fb_gather,$(FB_ABSTRACT))

handoff-aurochs_fb: abstract-aurochs_fb spef-aurochs_fb
	$(call handoff-level,aurochs_fb,$(TOP_ABSTRACT))

handoff: handoff-fb_gather handoff-aurochs_fb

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
