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
  ODB_FILE=$(abspath $(TOP_ECO_RESULTS))/6_final.odb SDC_FILE=$(abspath $(TOP_ABSTRACT))/aurochs_fb.sdc

.PHONY: abstract-aurochs_fb handoff handoff-fb_gather handoff-aurochs_fb handoff-check handoff-check-faults signoff

abstract-aurochs_fb: route-aurochs_fb
	$(MAKE) --no-print-directory $(addprefix $(TOP_ABSTRACT)/aurochs_fb,.lef _slow.lib _fast.lib _typ.lib)

$(TOP_ABSTRACT)/aurochs_fb.sdc: $(TOP_ECO_RESULTS)/6_final.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# The top's pins lie on two edges and two layers, so its LEF keeps the
# layout's own obstructions rather than closing whole layers.
$(TOP_ABSTRACT)/aurochs_fb_slow.lib $(TOP_ABSTRACT)/aurochs_fb.lef &: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ABSTRACT)/aurochs_fb.sdc flow/common/abstract.tcl \
    $(TOP_WORK)/final_slow.spef
	$(call pnr-script,flow/common/abstract.tcl,$(TOP_ABSTRACT)/slow.log,\
	  $(TOP_ABSTRACT_VARS) SPEF_FILE=$(abspath $(TOP_WORK))/final_slow.spef CORNER=slow LIB_FILES="$(TOP_CORNER_LIBS_slow)" LIB_OUT=$(abspath $(TOP_ABSTRACT))/aurochs_fb_slow.lib \
	  LEF_OUT=$(abspath $(TOP_ABSTRACT))/aurochs_fb.lef ABSTRACT_PIN_LAYER=Metal2 ABSTRACT_CLOSED_LAYERS="")

$(TOP_ABSTRACT)/aurochs_fb_%.lib: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ABSTRACT)/aurochs_fb.sdc flow/common/abstract.tcl \
    $(TOP_WORK)/final_%.spef
	$(call pnr-script,flow/common/abstract.tcl,$(TOP_ABSTRACT)/$*.log,\
	  $(TOP_ABSTRACT_VARS) SPEF_FILE=$(abspath $(TOP_WORK))/final_$*.spef CORNER=$* LIB_FILES="$(TOP_CORNER_LIBS_$*)" LIB_OUT=$(abspath $@))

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
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/manifest.tsv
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

# Hand-off views opened as a new user would
# The sessions read only build/handoff and the kit's own views, the ones that
# built the layouts and that sign-off reads, and the top's figures are held
# to those of a sign-off slack run of the top.
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/aurochs_fb

# Largest difference in ns of a WNS from sign-off's, which is the limit that
# flat timing sets between the partition's netlist and its timing model. A
# TNS may differ by it at each endpoint that misses.
HANDOFF_SLACK_LIMIT ?= $(BOUNDARY_LIMIT)
HANDOFF_KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
HANDOFF_KIT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
HANDOFF_KIT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib
HANDOFF_SESSIONS = $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))

# Run a check session: $(1) hand-off folder, $(2) log, $(3) settings
handoff-session = HANDOFF=$(1) KIT_LEFS="$(HANDOFF_KIT_LEFS)" $(3) openroad -no_splash -exit scripts/handoff_check.tcl > $(2) 2>&1

$(HANDOFF)/manifest.tsv:
	@echo "No hand-off views in $(HANDOFF): run make handoff first"
	@exit 1

$(HANDOFF_CHECK)/views.log: $(HANDOFF)/manifest.tsv scripts/handoff_check.tcl scripts/handoff_check.py
	mkdir -p $(HANDOFF_CHECK)
	@echo "Checking $(HANDOFF) against its manifest"
	python3 scripts/handoff_check.py manifest $(HANDOFF)
	@echo "Reading the LEF and Liberty views of both levels"
	$(call handoff-session,$(HANDOFF),$@.part,CHECK_STEP=views) || { grep -E '^(FAIL|Error)' $@.part; exit 1; }
	grep -E '^view ' $@.part
	mv $@.part $@

$(HANDOFF_CHECK)/partition.log: $(HANDOFF)/manifest.tsv scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	@echo "Linking the partition's netlist and reading its parasitics"
	$(call handoff-session,$(HANDOFF),$@.part,CHECK_STEP=partition \
	  KIT_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib") \
	  || { grep -E '^(FAIL|Error)' $@.part; exit 1; }
	grep -E '^view ' $@.part
	mv $@.part $@

# The saved database is written by the router, whose schema is newer than the
# open OpenROAD's, so it is opened by the router.
$(HANDOFF_CHECK)/database_%.log: $(HANDOFF)/manifest.tsv scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	@echo "Opening the saved database of $*"
	$(call pnr-script,scripts/handoff_check.tcl,$@.part,HANDOFF=$(HANDOFF) CHECK_STEP=database LEVEL=$*)
	grep -E '^view ' $@.part
	mv $@.part $@

session-corner = $(firstword $(subst _, ,$(1)))
session-mode = $(lastword $(subst _, ,$(1)))

$(HANDOFF_CHECK)/timing_%.tsv: $(HANDOFF)/manifest.tsv scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	@echo "Timing the top from its hand-off views: $(call session-mode,$*) mode, $(call session-corner,$*) corner"
	$(call handoff-session,$(HANDOFF),$(HANDOFF_CHECK)/timing_$*.log,CHECK_STEP=timing \
	  CORNER=$(call session-corner,$*) MODE=$(call session-mode,$*) \
	  KIT_LIBS="$(HANDOFF_KIT_LIBS_$(call session-corner,$*))" SLACK_FILE=$(abspath $@).part) \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_CHECK)/timing_$*.log; exit 1; }
	grep '^slack ' $(HANDOFF_CHECK)/timing_$*.log
	mv $@.part $@

handoff-check: $(HANDOFF_CHECK)/views.log $(HANDOFF_CHECK)/partition.log $(HANDOFF_CHECK)/database_fb_gather.log \
    $(HANDOFF_CHECK)/database_aurochs_fb.log $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/timing_$(session).tsv)
	python3 scripts/handoff_check.py compare $(HANDOFF_SIGNOFF)/report.json $(HANDOFF)/manifest.tsv \
	  $(HANDOFF_SLACK_LIMIT) $(filter %.tsv,$^) | tee $(HANDOFF_CHECK)/compare.txt

# The check on bad inputs
# A fault folder links to every hand-off view but the one it breaks. The
# comparison is given a control report that holds the hand-off figures
# themselves, which must pass, then copies with one figure 1 ps past the limit
# and with one figure taken out.
HANDOFF_FAULTS = $(HANDOFF_CHECK)/faults
HANDOFF_FAULT_SESSIONS = $(HANDOFF_CHECK)/timing_slow_func.tsv $(HANDOFF_CHECK)/timing_fast_shift.tsv

# Expect a command to fail with a message: $(1) case, $(2) command, $(3) message
define expect-handoff-fault
	status=0; $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(HANDOFF_FAULTS)/$(1).log; then \
	  echo "fault $(1): failed with \"$(3)\""; \
	else \
	  echo "fault $(1): not caught (exit $$status)"; tail -5 $(HANDOFF_FAULTS)/$(1).log; exit 1; \
	fi
endef

# Link a copy of the hand-off folder: $(1) case
define handoff-fault-folder
	rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS)/$(1)
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULTS)/$(1)/
endef

handoff-check-faults: $(HANDOFF)/manifest.tsv $(HANDOFF_FAULT_SESSIONS) scripts/handoff_check.tcl scripts/handoff_check.py
	mkdir -p $(HANDOFF_FAULTS)
	$(call handoff-fault-folder,truncated_lef)
	rm $(HANDOFF_FAULTS)/truncated_lef/aurochs_fb/aurochs_fb.lef
	head -n $$(( $$(wc -l < $(HANDOFF)/aurochs_fb/aurochs_fb.lef) / 2 )) $(HANDOFF)/aurochs_fb/aurochs_fb.lef \
	  > $(HANDOFF_FAULTS)/truncated_lef/aurochs_fb/aurochs_fb.lef
	$(call handoff-fault-folder,wrong_spef)
	ln -sf $(abspath $(HANDOFF))/fb_gather/spef/fb_gather_slow.spef $(HANDOFF_FAULTS)/wrong_spef/aurochs_fb/spef/aurochs_fb_slow.spef
	python3 scripts/handoff_check.py control $(HANDOFF)/manifest.tsv $(HANDOFF_FAULT_SESSIONS) > $(HANDOFF_FAULTS)/control.json
	python3 scripts/handoff_check.py fault $(HANDOFF_FAULTS)/control.json $(HANDOFF_CHECK)/timing_slow_func.tsv \
	  setup $(HANDOFF_SLACK_LIMIT) 0.001 > $(HANDOFF_FAULTS)/moved_figure.json
	python3 scripts/handoff_check.py fault $(HANDOFF_FAULTS)/control.json $(HANDOFF_CHECK)/timing_fast_shift.tsv \
	  hold > $(HANDOFF_FAULTS)/missing_figure.json
	@echo "Control: the comparison of the hand-off figures with themselves"
	python3 scripts/handoff_check.py compare $(HANDOFF_FAULTS)/control.json $(HANDOFF)/manifest.tsv \
	  $(HANDOFF_SLACK_LIMIT) $(HANDOFF_FAULT_SESSIONS) > $(HANDOFF_FAULTS)/control.out
	tail -1 $(HANDOFF_FAULTS)/control.out
	@$(call expect-handoff-fault,truncated_lef,$(call handoff-session,$(HANDOFF_FAULTS)/truncated_lef,\
	  /dev/null,CHECK_STEP=views),FAIL aurochs_fb.lef)
	@$(call expect-handoff-fault,wrong_spef,$(call handoff-session,$(HANDOFF_FAULTS)/wrong_spef,\
	  /dev/null,CHECK_STEP=timing CORNER=slow MODE=func KIT_LIBS="$(HANDOFF_KIT_LIBS_slow)" \
	  SLACK_FILE=$(HANDOFF_FAULTS)/wrong_spef.tsv),FAIL aurochs_fb_slow.spef)
	@$(call expect-handoff-fault,moved_figure,python3 scripts/handoff_check.py compare $(HANDOFF_FAULTS)/moved_figure.json \
	  $(HANDOFF)/manifest.tsv $(HANDOFF_SLACK_LIMIT) $(HANDOFF_FAULT_SESSIONS),differs from sign-off)
	@$(call expect-handoff-fault,missing_figure,python3 scripts/handoff_check.py compare $(HANDOFF_FAULTS)/missing_figure.json \
	  $(HANDOFF)/manifest.tsv $(HANDOFF_SLACK_LIMIT) $(HANDOFF_FAULT_SESSIONS),no sign-off figure)
	@echo "Every fault was caught"

# Every level to GDS, the sign-off of each, and the project's own checks
# The partition signs off first, since the top's run reads its views. The
# status clear ECO follows on the release's routed top, with its own
# sign-off and checks (eco/eco.mk).
# Every step runs whatever an earlier one gave, and the target fails at the
# end if any did.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: handoff
	status=0; \
	signoff run signoff/fb_gather.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fb_gather || status=1; \
	signoff run signoff/aurochs_fb.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/aurochs_fb || status=1; \
	for check in targets flat-timing clock-report sim-routed handoff-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-status-clear-signoff || status=1; \
	exit $$status
