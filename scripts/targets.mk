# Project targets outside sign-off

TARGETS_WORK = $(BUILD)/targets
TARGETS_FAULTS = $(TARGETS_WORK)/faults
TARGET_LEVELS = fb_gather aurochs_fb

# Routed layouts of each level
TARGETS_DEF_fb_gather ?= $(BUILD)/fb_gather/final.def
TARGETS_ODB_fb_gather ?= $(BUILD)/fb_gather/results/$(PLATFORM)/fb_gather/eco/6_final.odb
TARGETS_SPEF_fb_gather ?= $(BUILD)/fb_gather/final_slow.spef
TARGETS_DEF_aurochs_fb ?= $(BUILD)/aurochs_fb/final.def
TARGETS_ODB_aurochs_fb ?= $(BUILD)/aurochs_fb/results/$(PLATFORM)/aurochs_fb/eco/6_final.odb
TARGETS_SPEF_aurochs_fb ?= $(BUILD)/aurochs_fb/final_slow.spef
TARGETS_ABSTRACT ?= $(BUILD)/fb_gather/abstract

# TARGETS_ESTIMATE=1 times placed databases with estimated wires instead of
# reading the SPEF, which gives no routed figure.
TARGETS_ESTIMATE ?= 0
TARGETS_FREEZE ?= 1

# Macro views at the slow corner
TARGETS_LEFS_fb_gather = $(SRAM_DIR)/lef/$(SRAM_512).lef
TARGETS_LEFS_aurochs_fb = $(SRAM_DIR)/lef/$(SRAM_256).lef $(TARGETS_ABSTRACT)/fb_gather.lef
TARGETS_LIBS_fb_gather = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib
TARGETS_LIBS_aurochs_fb = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib $(TARGETS_ABSTRACT)/fb_gather_slow.lib

# Checks that each level's floorplan run reports
TARGETS_CHECKS_fb_gather = layers grid outline orientation keep-out pins scan chain-ends
TARGETS_CHECKS_aurochs_fb = layers grid outline aspect orientation keep-out pins channels slices scan chain-ends

# Floorplan, grid and scan of one level: $(1) level, $(2) DEF, $(3) log, $(4) settings
define targets-floorplan
PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=flow/$(1)/config.mk \
  CHECK_LEFS="$(TARGETS_LEFS_$(1))" $(4) openroad -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1
endef

# SRAM path slack of one level: $(1) level, $(2) SDC, $(3) log, $(4) path report
define targets-sram
$(call pnr-script,scripts/check_sram_slack.tcl,$(strip $(3)),SRAM_LEVEL=$(1) SDC_FILE=$(strip $(2)) REPORT_FILE=$(strip $(4)) \
  LIB_FILES="$(TARGETS_LIBS_$(1))" ODB_FILE=$(TARGETS_ODB_$(1)) SPEF_FILE=$(TARGETS_SPEF_$(1)) \
  ESTIMATE_PARASITICS=$(TARGETS_ESTIMATE) PLATFORM_DIR=$(PLATFORM_DIR))
endef

# Copy a log's verdicts into the summary: $(1) level, $(2) log, $(3) checks
# A check that left no verdict fails.
define targets-collect
for check in $(3); do \
  line=$$(grep -E "^(PASS|FAIL|NOTE) +$$check " $(2) | tail -1 || true); \
  [ -n "$$line" ] || line=$$(printf '%-5s %-12s %s' FAIL $$check "no result, see $(2)"); \
  printf '%-11s %s\n' $(1) "$$line"; \
done >> $(TARGETS_WORK)/targets.txt
endef

.PHONY: targets targets-faults

# Run every target script on the routed layouts
# Each step goes on after a failure, so that the summary has a line for
# every target.
targets: $(TARGETS_SPEF_fb_gather) $(TARGETS_SPEF_aurochs_fb)
	mkdir -p $(TARGETS_WORK)
	rm -f $(TARGETS_WORK)/*.log $(TARGETS_WORK)/*.txt $(TARGETS_WORK)/*.rpt
	@echo "Floorplan, grid and scan of fb_gather in $(TARGETS_DEF_fb_gather)"
	-$(call targets-floorplan,fb_gather,$(TARGETS_DEF_fb_gather),$(TARGETS_WORK)/floorplan_fb_gather.log,\
	  CHECK_FREEZE=$(TARGETS_FREEZE) CHECK_STITCHED=1 CHECK_GRID=1 CHECK_CHAIN_FILE=$(TARGETS_WORK)/chains_fb_gather.txt)
	@echo "Floorplan, grid and scan of aurochs_fb in $(TARGETS_DEF_aurochs_fb)"
	-$(call targets-floorplan,aurochs_fb,$(TARGETS_DEF_aurochs_fb),$(TARGETS_WORK)/floorplan_aurochs_fb.log,\
	  CHECK_FREEZE=$(TARGETS_FREEZE) CHECK_STITCHED=1 CHECK_GRID=1 CHECK_CHAIN_FILE=$(TARGETS_WORK)/chains_aurochs_fb.txt)
	@echo "SRAM path slack of fb_gather in $(TARGETS_ODB_fb_gather)"
	-$(call targets-sram,fb_gather,constraints/fb_gather/func.sdc,$(TARGETS_WORK)/sram_slack_fb_gather.log,\
	  $(TARGETS_WORK)/sram_paths_fb_gather.rpt)
	@echo "SRAM path slack of aurochs_fb in $(TARGETS_ODB_aurochs_fb)"
	-$(call targets-sram,aurochs_fb,constraints/aurochs_fb/func.sdc,$(TARGETS_WORK)/sram_slack_aurochs_fb.log,\
	  $(TARGETS_WORK)/sram_paths_aurochs_fb.rpt)
	@echo "Chain spread over the 40 chains"
	-python3 scripts/chain_spread.py $(TARGETS_WORK)/chains_aurochs_fb.txt $(TARGETS_WORK)/chains_fb_gather.txt \
	  $(TARGETS_WORK)/chain_spread.txt > $(TARGETS_WORK)/chain_spread.log 2>&1
	@$(foreach level,$(TARGET_LEVELS),\
	  $(call targets-collect,$(level),$(TARGETS_WORK)/sram_slack_$(level).log,sram-slack);\
	  $(call targets-collect,$(level),$(TARGETS_WORK)/floorplan_$(level).log,$(TARGETS_CHECKS_$(level)));)
	@$(call targets-collect,block,$(TARGETS_WORK)/chain_spread.log,chain-spread)
	@for level in $(TARGET_LEVELS); do \
	  grep -E "^NOTE +utilization " $(TARGETS_WORK)/floorplan_$$level.log | sed "s/^NOTE */$$(printf '%-11s' $$level) /" \
	    || printf '%-11s utilization  no figure, see %s\n' $$level $(TARGETS_WORK)/floorplan_$$level.log; \
	done > $(TARGETS_WORK)/figures.txt
	@echo "Figures in $(TARGETS_WORK)/figures.txt"
	@cat $(TARGETS_WORK)/figures.txt
	@echo "Targets in $(TARGETS_WORK)/targets.txt"
	@cat $(TARGETS_WORK)/targets.txt
	@total=$$(wc -l < $(TARGETS_WORK)/targets.txt); \
	failing=$$(awk '$$2 != "PASS"' $(TARGETS_WORK)/targets.txt | wc -l); \
	echo "targets: $$((total - failing)) passed, $$failing failed"; \
	[ $$failing -eq 0 ]

# Failures in a log: the check of each FAIL line and the item of each line
# that ends in FAIL
target-failures = awk '$$1 == "FAIL" { print $$2 } $$1 != "FAIL" && $$NF == "FAIL" { print $$1 }' $(1) 2>/dev/null | sort -u

# Check that a bad input adds exactly the expected failures to a good one's
# $(1) name, $(2) good command, $(3) bad command, $(4) failures added
# Each command writes its own log, $(1)_good.log and $(1)_bad.log.
define expect-target-fault
good=0; ( $(2) ) > /dev/null 2>&1 || good=$$?; \
bad=0; ( $(3) ) > /dev/null 2>&1 || bad=$$?; \
added=$$(comm -13 <($(call target-failures,$(TARGETS_FAULTS)/$(1)_good.log)) \
  <($(call target-failures,$(TARGETS_FAULTS)/$(1)_bad.log)) | tr '\n' ' '); \
expected=$$(printf '%s\n' $(4) | sort | tr '\n' ' '); \
if [ $$bad -ne 0 ] && [ "$$added" = "$$expected" ]; then \
  echo "fault $(1): caught by $(strip $(4)) (good input exit $$good)"; \
else \
  echo "fault $(1): not caught as expected (exit $$bad, failures added: $$added), see $(TARGETS_FAULTS)/$(1)_bad.log"; exit 1; \
fi
endef

# The target scripts on deliberate faults
# The grid and partition outline faults are edits of the partition test
# layouts and limits, the others edits of the routed layouts and their
# constraints. The top's outline faults change only its die, so a partition
# may stand past the die's edge there, which none of these checks reads.
targets-faults: $(TARGETS_SPEF_fb_gather) $(TARGETS_SPEF_aurochs_fb)
	rm -rf $(TARGETS_FAULTS) && mkdir -p $(TARGETS_FAULTS)
	sed -f tests/faults/metal4_straps.sed tests/faults/powered_partition.def > $(TARGETS_FAULTS)/metal4_straps.def
	sed -f tests/faults/topmetal2_straps.sed tests/faults/powered_partition.def > $(TARGETS_FAULTS)/topmetal2_straps.def
	@for fault in metal4_straps topmetal2_straps; do \
	  $(call expect-target-fault,$${fault},\
	    $(call targets-floorplan,fb_gather,tests/faults/powered_partition.def,$(TARGETS_FAULTS)/$${fault}_good.log,\
	      CHECK_CONFIG=tests/faults/partition.mk CHECK_GRID=1),\
	    $(call targets-floorplan,fb_gather,$(TARGETS_FAULTS)/$$fault.def,$(TARGETS_FAULTS)/$${fault}_bad.log,\
	      CHECK_CONFIG=tests/faults/partition.mk CHECK_GRID=1),\
	    grid); \
	done
	@echo "Outline of the partition test layout"
	sed -f tests/faults/frozen_partition.sed tests/faults/partition.def > $(TARGETS_FAULTS)/frozen_partition.def
	sed -f tests/faults/short_partition.sed tests/faults/partition.def > $(TARGETS_FAULTS)/short_partition.def
	sed -f tests/faults/wide_partition.sed tests/faults/partition.def > $(TARGETS_FAULTS)/wide_partition.def
	sed -f tests/faults/no_outline_bound.sed signoff/fb_gather.limits.toml > $(TARGETS_FAULTS)/no_outline_bound.toml
	@for fault in short_partition:short_partition:signoff/fb_gather.limits.toml \
	    wide_partition:wide_partition:signoff/fb_gather.limits.toml \
	    no_outline_bound:frozen_partition:$(TARGETS_FAULTS)/no_outline_bound.toml; do \
	  IFS=: read fault layout limits <<< "$$fault"; \
	  $(call expect-target-fault,$${fault},\
	    $(call targets-floorplan,fb_gather,$(TARGETS_FAULTS)/frozen_partition.def,$(TARGETS_FAULTS)/$${fault}_good.log,\
	      CHECK_CONFIG=tests/faults/partition.mk CHECK_FREEZE=1),\
	    $(call targets-floorplan,fb_gather,$(TARGETS_FAULTS)/$$layout.def,$(TARGETS_FAULTS)/$${fault}_bad.log,\
	      CHECK_CONFIG=tests/faults/partition.mk CHECK_FREEZE=1 CHECK_LIMITS=$$limits),\
	    outline); \
	done
	@echo "Outline, aspect and channels of the routed top on a frozen die"
	sed -f tests/faults/frozen_die.sed $(TARGETS_DEF_aurochs_fb) > $(TARGETS_FAULTS)/frozen_die.def
	for fault in small_die large_die wide_die tall_die; do \
	  sed -f tests/faults/$$fault.sed $(TARGETS_DEF_aurochs_fb) > $(TARGETS_FAULTS)/$$fault.def; \
	done
	python3 tests/faults/wide_channel.py $(TARGETS_FAULTS)/frozen_die.def $(TARGETS_FAULTS)/wide_channel.def
	-$(call targets-floorplan,aurochs_fb,$(TARGETS_FAULTS)/frozen_die.def,$(TARGETS_FAULTS)/frozen_die.log,CHECK_FREEZE=1)
	@for fault in small_die:outline large_die:outline wide_die:aspect tall_die:aspect wide_channel:channels; do \
	  IFS=: read fault check <<< "$$fault"; \
	  $(call expect-target-fault,$${fault},\
	    cp $(TARGETS_FAULTS)/frozen_die.log $(TARGETS_FAULTS)/$${fault}_good.log,\
	    $(call targets-floorplan,aurochs_fb,$(TARGETS_FAULTS)/$$fault.def,$(TARGETS_FAULTS)/$${fault}_bad.log,\
	      CHECK_FREEZE=1),\
	    $$check); \
	done
	@$(call expect-target-fault,slow_sram_read,\
	  $(call targets-sram,fb_gather,constraints/fb_gather/func.sdc,$(TARGETS_FAULTS)/slow_sram_read_good.log,\
	    $(TARGETS_FAULTS)/slow_sram_read_good.rpt),\
	  $(call targets-sram,fb_gather,tests/faults/slow_sram_read.sdc,$(TARGETS_FAULTS)/slow_sram_read_bad.log,\
	    $(TARGETS_FAULTS)/slow_sram_read_bad.rpt),\
	  u_bank2.u_macro sram-slack)
	-$(call targets-floorplan,aurochs_fb,$(TARGETS_DEF_aurochs_fb),$(TARGETS_FAULTS)/chains_aurochs_fb.log,\
	  CHECK_STITCHED=1 CHECK_CHAIN_FILE=$(TARGETS_FAULTS)/chains_aurochs_fb.txt)
	-$(call targets-floorplan,fb_gather,$(TARGETS_DEF_fb_gather),$(TARGETS_FAULTS)/chains_fb_gather.log,\
	  CHECK_STITCHED=1 CHECK_CHAIN_FILE=$(TARGETS_FAULTS)/chains_fb_gather.txt)
	python3 tests/faults/end_on_first_stage.py $(TARGETS_FAULTS)/chains_aurochs_fb.txt $(TARGETS_DEF_aurochs_fb) \
	  $(TARGETS_FAULTS)/end_on_first_stage.def
	@$(call expect-target-fault,end_on_first_stage,\
	  $(call targets-floorplan,aurochs_fb,$(TARGETS_DEF_aurochs_fb),$(TARGETS_FAULTS)/end_on_first_stage_good.log,\
	    CHECK_STITCHED=1),\
	  $(call targets-floorplan,aurochs_fb,$(TARGETS_FAULTS)/end_on_first_stage.def,$(TARGETS_FAULTS)/end_on_first_stage_bad.log,\
	    CHECK_STITCHED=1),\
	  chain-ends)
	sed -f tests/faults/lost_chain.sed $(TARGETS_FAULTS)/chains_fb_gather.txt > $(TARGETS_FAULTS)/lost_chain.txt
	@$(call expect-target-fault,lost_chain,\
	  python3 scripts/chain_spread.py $(TARGETS_FAULTS)/chains_aurochs_fb.txt $(TARGETS_FAULTS)/chains_fb_gather.txt \
	    > $(TARGETS_FAULTS)/lost_chain_good.log 2>&1,\
	  python3 scripts/chain_spread.py $(TARGETS_FAULTS)/chains_aurochs_fb.txt $(TARGETS_FAULTS)/lost_chain.txt \
	    > $(TARGETS_FAULTS)/lost_chain_bad.log 2>&1,\
	  chain-spread)
	@echo "Every target fault was caught"
