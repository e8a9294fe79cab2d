# Aurochs-FB build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = place-fb_gather
.DELETE_ON_ERROR:

BUILD = build
PLATFORM = ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_512 = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_256 = RM_IHPSG13_1P_256x32_c2_bm_bist

SYNTH_THREADS ?= 4
NUM_CORES ?= 8

# Cells barred by the platform, and the scan flops, which the flow swaps in
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1

# Macro views
SRAM_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
SRAM_LEFS = $(SRAM_DIR)/lef/$(SRAM_512).lef $(SRAM_DIR)/lef/$(SRAM_256).lef

# RTL, package first
# LANES=16, 32 or 64 synthesizes a copy of the package in build/ with that
# lane count; the committed package is left as it is.
RTL_DIR ?= rtl
RTL_PKG = $(RTL_DIR)/fb_pkg.sv
RTL_FILES = $(filter-out $(RTL_PKG),$(sort $(wildcard $(RTL_DIR)/*.sv)))
ifeq ($(strip $(LANES)),)
LANES_SUFFIX =
SYNTH_PKG = $(RTL_PKG)
else
LANES_SUFFIX = _lanes$(LANES)
SYNTH_PKG = $(BUILD)/synth/pkg$(LANES_SUFFIX)/fb_pkg.sv
endif
SYNTH_RTL = $(SYNTH_PKG) $(RTL_FILES)

SYNTH_RTL_fb_gather = $(SYNTH_RTL)
SYNTH_RTL_aurochs_fb = $(SYNTH_RTL)
SYNTH_BLACKBOX_fb_gather =
SYNTH_BLACKBOX_aurochs_fb = fb_gather

SDC_fb_gather ?= constraints/fb_gather/flow.sdc
SDC_aurochs_fb ?= constraints/aurochs_fb/flow.sdc

SYNTH_DIR_fb_gather = $(BUILD)/synth/fb_gather$(LANES_SUFFIX)
SYNTH_DIR_aurochs_fb = $(BUILD)/synth/aurochs_fb$(LANES_SUFFIX)

include tools/tools.mk

.PHONY: synth-fb_gather synth-aurochs_fb synth cell-counts

$(BUILD)/synth/pkg$(LANES_SUFFIX)/fb_pkg.sv: $(RTL_PKG)
	mkdir -p $(dir $@)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q "LANES = $(LANES);" $@

# Synthesis of each level
define synth-level
synth-$(1): $$(SYNTH_DIR_$(1))/synth.v

$$(SYNTH_DIR_$(1))/synth.v: $$(SYNTH_RTL) $$(SDC_$(1)) tools/synth.tcl
	@echo "Synthesizing $(1) into $$(SYNTH_DIR_$(1))"
	$$(call synth-run,$(1),$$(SYNTH_DIR_$(1)))
	@echo "Cells of $(1): $$$$(tools/count_cells.sh $$(SYNTH_DIR_$(1))/synth_cells.rpt $$(SYNTH_BLACKBOX_$(1)))"
endef
$(foreach level,fb_gather aurochs_fb,$(eval $(call synth-level,$(level))))

synth: synth-fb_gather synth-aurochs_fb

# Cells of the whole block: four partitions and the top
cell-counts: $(SYNTH_DIR_fb_gather)/synth.v $(SYNTH_DIR_aurochs_fb)/synth.v
	partition=$$(tools/count_cells.sh $(SYNTH_DIR_fb_gather)/synth_cells.rpt); \
	top=$$(tools/count_cells.sh $(SYNTH_DIR_aurochs_fb)/synth_cells.rpt fb_gather); \
	printf '%-28s %8s\n' "level" "cells" \
	  "fb_gather" $$partition \
	  "aurochs_fb" $$top \
	  "4 x fb_gather + aurochs_fb" $$((4 * partition + top)) \
	  | tee $(BUILD)/synth/cell_counts$(LANES_SUFFIX).txt

include flow/eco.mk
include flow/fb_gather/rules.mk
-include flow/aurochs_fb/rules.mk

# Placement legality and supply connections of each placed level
.PHONY: check-placed-fb_gather check-placed-aurochs_fb
check-placed-fb_gather: $(BUILD)/fb_gather/fb_gather_placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$< CHECK_LEFS="$(SRAM_DIR)/lef/$(SRAM_512).lef" \
	  openroad -no_splash -exit scripts/check_placed.tcl | grep -v '^\[INFO'

check-placed-aurochs_fb: $(BUILD)/aurochs_fb/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$< \
	  CHECK_LEFS="$(SRAM_DIR)/lef/$(SRAM_256).lef $(BUILD)/fb_gather/abstract/fb_gather.lef" \
	  openroad -no_splash -exit scripts/check_placed.tcl | grep -v '^\[INFO'

# Continuous integration, as the README gives it
.PHONY: ci
ci:
	scripts/ci.sh

include tools/sim.mk
include scripts/targets.mk
include scripts/timing.mk
include flow/handoff.mk

# ECOs on the frozen release, applied to a copy of the sources
include eco/eco.mk
