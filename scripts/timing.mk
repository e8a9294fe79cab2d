# Flat timing across both levels, parasitics and clock arrival

TIMING_WORK = $(BUILD)/flat_timing
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= func bist shift capture
TIMING_THREADS ?= 4
TIMING_LEVELS = fb_gather aurochs_fb
TIMING_INSTANCES = u_gather0 u_gather1 u_gather2 u_gather3

# Libraries of each corner, without the partition's own views
TIMING_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
TIMING_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM_512)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib
TIMING_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM_512)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_256)_typ_1p20V_25C.lib

# Corners whose parasitics are written: flat timing's, and the typical one
# of the timing models
TIMING_SPEF_CORNERS = slow fast typ

# Timing model of the partition at each corner, for the boundary comparison
TIMING_PARTITION_LIB_slow ?= $(BUILD)/fb_gather/abstract/fb_gather_slow.lib
TIMING_PARTITION_LIB_fast ?= $(BUILD)/fb_gather/abstract/fb_gather_fast.lib

# Largest difference in ns between the netlist's and the model's slack through
# a partition pin, and the budgets that hold the top's load on its outputs
BOUNDARY_LIMIT = 0.050
BOUNDARY_BUDGETS = constraints/fb_gather/budgets.toml

# Layout of each level
# TIMING_LAYOUT_<level> = placed takes the placed database, writes its
# netlist into the build folder and estimates parasitics from the placement,
# so that the flow can be tried before the layouts are routed.
TIMING_LAYOUT_fb_gather ?= routed
TIMING_LAYOUT_aurochs_fb ?= routed
TIMING_PLACED = $(TIMING_WORK)/placed

define timing-level
TIMING_RESULTS_$(1) = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
ifeq ($$(TIMING_LAYOUT_$(1)),placed)
TIMING_ODB_$(1) ?= $$(TIMING_RESULTS_$(1))/3_place.odb
TIMING_NETLIST_$(1) ?= $(TIMING_PLACED)/$(1).v
TIMING_SPEF_DIR_$(1) ?= $(TIMING_PLACED)
TIMING_SPEF_NAME_$(1) = $(1)_
TIMING_PARASITICS_$(1) = estimate
else
TIMING_ODB_$(1) ?= $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/eco/6_final.odb
TIMING_NETLIST_$(1) ?= $(BUILD)/$(1)/final.v
TIMING_SPEF_DIR_$(1) ?= $(BUILD)/$(1)
TIMING_SPEF_NAME_$(1) = final_
TIMING_DEF_$(1) ?= $(BUILD)/$(1)/final.def
TIMING_PARASITICS_$(1) = extracted
endif
endef
$(foreach level,$(TIMING_LEVELS),$(eval $(call timing-level,$(level))))

TIMING_SPEF = $(TIMING_SPEF_DIR_$(1))/$(TIMING_SPEF_NAME_$(1))$(2).spef

.PHONY: $(foreach level,$(TIMING_LEVELS),spef-$(level)) flat-timing clock-report flat-timing-faults

# Netlist of a placed level
define timing-netlist
$(TIMING_PLACED)/$(1).v: $(TIMING_ODB_$(1)) flow/common/write_netlist.tcl
	mkdir -p $(TIMING_WORK)/logs $(TIMING_PLACED)
	$$(call pnr-script,flow/common/write_netlist.tcl,$(TIMING_WORK)/logs/write_netlist_$(1).log,\
	  ODB_FILE=$(abspath $(TIMING_ODB_$(1))) VERILOG_FILE=$$(abspath $$@))
endef
$(foreach level,$(TIMING_LEVELS),$(if $(filter placed,$(TIMING_LAYOUT_$(level))),\
  $(eval $(call timing-netlist,$(level)))))

# Capacitance of each extraction corner against the rules file's one model
# Sign-off's parasitics take the slow corner at 1.12 and the fast at 0.88
# times the extracted capacitance (the capacitance unit of its SPEF files),
# and resistance as extracted.
TIMING_C_SCALE_slow = 1.12
TIMING_C_SCALE_fast = 0.88
TIMING_C_SCALE_typ = 1

# Layouts read by the extraction of a routed level
TIMING_LEFS_fb_gather = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
TIMING_LEFS_aurochs_fb = $(TIMING_LEFS_fb_gather) $(GATHER_ABSTRACT)/fb_gather.lef

# Parasitics of each level at each corner
# A routed level is extracted from its DEF and LEFs by the extraction recipe;
# a placed one is estimated from its database by the layout tool.
define timing-spef
ifeq ($$(TIMING_PARASITICS_$(1)),extracted)
$(call TIMING_SPEF,$(1),$(2)): $(TIMING_DEF_$(1)) flow/common/write_spef.tcl
	@echo "Parasitics of $(1) at the $(2) corner (extracted, capacitance times $(TIMING_C_SCALE_$(2)))"
	mkdir -p $(TIMING_WORK)/logs
	$$(call extract-script,flow/common/write_spef.tcl,$(TIMING_WORK)/logs/spef_$(1)_$(2).log,\
	  DEF_FILE=$(abspath $(TIMING_DEF_$(1))) LEF_FILES="$(abspath $(TIMING_LEFS_$(1)))" \
	  SPEF_FILE=$(abspath $(call TIMING_SPEF,$(1),$(2))) C_SCALE=$(TIMING_C_SCALE_$(2)) \
	  CORNER=$(2) THREADS=$(TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=extracted LIB_FILES="$(TIMING_LIBS_$(2))")
else
$(call TIMING_SPEF,$(1),$(2)): $(TIMING_ODB_$(1)) flow/common/write_spef.tcl
	@echo "Parasitics of $(1) at the $(2) corner (estimated)"
	mkdir -p $(TIMING_WORK)/logs
	$$(call pnr-script,flow/common/write_spef.tcl,$(TIMING_WORK)/logs/spef_$(1)_$(2).log,\
	  ODB_FILE=$(abspath $(TIMING_ODB_$(1))) SPEF_FILE=$(abspath $(call TIMING_SPEF,$(1),$(2))) \
	  CORNER=$(2) THREADS=$(TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=estimate LIB_FILES="$(TIMING_LIBS_$(2))")
endif
endef
$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_SPEF_CORNERS),\
  $(eval $(call timing-spef,$(level),$(corner)))))

$(foreach level,$(TIMING_LEVELS),\
  $(eval spef-$(level): $(foreach corner,$(TIMING_CORNERS),$(call TIMING_SPEF,$(level),$(corner)))))

# Settings of a flat session at one corner
TIMING_SESSION = CORNER=$(1) LIB_FILES="$(TIMING_LIBS_$(1))" THREADS=$(TIMING_THREADS) TIMER_SETTINGS=$(TIMER_SETTINGS) \
  TOP_NETLIST=$(TIMING_NETLIST_aurochs_fb) PARTITION_NETLIST=$(TIMING_NETLIST_fb_gather) \
  TOP_SPEF=$(call TIMING_SPEF,aurochs_fb,$(1)) PARTITION_SPEF=$(call TIMING_SPEF,fb_gather,$(1)) \
  TOP_PARASITICS=$(TIMING_PARASITICS_aurochs_fb) PARTITION_PARASITICS=$(TIMING_PARASITICS_fb_gather) \
  PARTITION_INSTANCES="$(TIMING_INSTANCES)" SDC_DIR=constraints/aurochs_fb OUT_DIR=$(TIMING_WORK)/$(1)
TIMING_INPUTS = $(TIMING_NETLIST_aurochs_fb) $(TIMING_NETLIST_fb_gather) \
  $(call TIMING_SPEF,aurochs_fb,$(1)) $(call TIMING_SPEF,fb_gather,$(1)) scripts/flat_load.tcl $(TIMER_SETTINGS)
TIMING_MODEL_INPUTS = $(TIMING_NETLIST_aurochs_fb) $(call TIMING_SPEF,aurochs_fb,$(1)) \
  $(TIMING_PARTITION_LIB_$(1)) scripts/flat_load.tcl $(TIMER_SETTINGS)

# Flat timing of every mode, one session a corner
# Each session takes TIMING_THREADS threads, so make -j runs both corners at
# twice that.
define timing-corner
$(TIMING_WORK)/$(1)/slack.tsv: $(call TIMING_INPUTS,$(1)) scripts/flat_timing.tcl $(TIMING_WORK)/$(1)/model/slack.tsv
	@echo "Flat timing at the $(1) corner"
	mkdir -p $(TIMING_WORK)/$(1)
	$$(call pnr-script,scripts/flat_timing.tcl,$(TIMING_WORK)/$(1)/flat_timing.log,\
	  $(call TIMING_SESSION,$(1)) SDC_DIR=$(TIMING_WORK)/$(1)/model/sdc MODES="$(TIMING_MODES)")
	grep -E "^\S+ $(1): setup WNS" $(TIMING_WORK)/$(1)/flat_timing.log

# The top with the partition's timing model, as the top's flow sees it
$(TIMING_WORK)/$(1)/model/slack.tsv: $(call TIMING_MODEL_INPUTS,$(1)) scripts/flat_timing.tcl \
    $(foreach mode,$(TIMING_MODES),constraints/aurochs_fb/$(mode).sdc)
	@echo "Top timing with the partition's model at the $(1) corner"
	mkdir -p $(TIMING_WORK)/$(1)/model
	$$(call pnr-script,scripts/flat_timing.tcl,$(TIMING_WORK)/$(1)/model/flat_timing.log,\
	  $(call TIMING_SESSION,$(1)) OUT_DIR=$(TIMING_WORK)/$(1)/model PARTITION_VIEW=liberty \
	  PARTITION_LIB=$(TIMING_PARTITION_LIB_$(1)) WRITE_SDC_DIR=$(TIMING_WORK)/$(1)/model/sdc MODES="$(TIMING_MODES)")
	grep -E "^\S+ $(1): setup WNS" $(TIMING_WORK)/$(1)/model/flat_timing.log

$(TIMING_WORK)/clock_$(1).txt: $(call TIMING_INPUTS,$(1)) scripts/clock_report.tcl constraints/aurochs_fb/func.sdc
	@echo "Clock arrival at the $(1) corner"
	mkdir -p $(TIMING_WORK)/$(1)
	$$(call pnr-script,scripts/clock_report.tcl,$(TIMING_WORK)/$(1)/clock_report.log,\
	  $(call TIMING_SESSION,$(1)) CLOCK_MODE=func CLOCK_REPORT=$$@)
	sed -n '/^Clock clk/,/^SRAM clock pins/p' $$@ | grep -v '^SRAM clock pins'
endef
$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing-corner,$(corner))))

# Both views' slack through every partition pin, which must agree
flat-timing: $(TIMING_WORK)/summary.txt $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/$(corner)/model/slack.tsv)
	python3 scripts/timing_summary.py boundary $(TIMING_WORK) $(TIMING_CORNERS) --modes "$(TIMING_MODES)" \
	  --limit $(BOUNDARY_LIMIT) --budgets $(BOUNDARY_BUDGETS)

$(TIMING_WORK)/summary.txt: $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/$(corner)/slack.tsv) scripts/timing_summary.py
	python3 scripts/timing_summary.py merge $(TIMING_WORK) $(TIMING_CORNERS) --modes "$(TIMING_MODES)"

# The clock report of each corner, and the SRAM clock lead held at the slow
# corner to the designed lead (scripts/check_sram_lead.py)
clock-report: $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/clock_$(corner).txt)
	python3 scripts/check_sram_lead.py $(TIMING_WORK)/clock_slow.txt

# Flat timing on bad inputs
# Each case must stop the session with its own message: a missing partition
# SPEF, a partition SPEF that names an SRAM the netlist lacks, an SDC port
# name that matches nothing, and a mode whose only clock is tck, which leaves
# the clk pins without an arrival in the clock report. The boundary comparison
# is then given the control's own slack as both views, which must agree, and
# copies with one slack moved by the limit and just past it, one pin dropped,
# one pin left unconstrained in the model and one output load over its budget.
# The loads are made up, one scan_out pin each, since the control runs only the
# netlist view.
TIMING_FAULTS = $(TIMING_WORK)/faults
BOUNDARY_FAULTS = $(TIMING_FAULTS)/boundary
boundary_comma := ,

# Write a boundary case from the control: $(1) case, $(2) awk program for the
# model's rows, $(3) load in pF on the one scan_out pin
define boundary-case
	mkdir -p $(BOUNDARY_FAULTS)/$(1)/slow/model
	cp $(TIMING_FAULTS)/control/boundary.tsv $(BOUNDARY_FAULTS)/$(1)/slow/boundary.tsv
	printf '%s\t%s\t%s\t%s\t%s\t%s\n' instance pin net pin_cap wire_cap total_cap \
	  u_gather0 'scan_out[0]' net0 0.0100 0.0500 $(3) > $(BOUNDARY_FAULTS)/$(1)/slow/model/boundary_loads.tsv
	awk -F '\t' -v OFS='\t' '/^# partition view:/ { print "# partition view: liberty"; next } \
	  /^#/ || $$1 == "mode" { print; next } { row++ } $(2)' \
	  $(TIMING_FAULTS)/control/boundary.tsv > $(BOUNDARY_FAULTS)/$(1)/slow/model/boundary.tsv
endef

# Compare a boundary case: $(1) case, $(2) 0 to pass or 1 to fail, $(3) message
define expect-boundary
	status=0; python3 scripts/timing_summary.py boundary $(BOUNDARY_FAULTS)/$(1) slow --modes func \
	  --limit $(BOUNDARY_LIMIT) --budgets $(BOUNDARY_BUDGETS) > $(BOUNDARY_FAULTS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -q "$(3)" $(BOUNDARY_FAULTS)/$(1).log; then \
	  echo "boundary $(1): exit $$status with \"$(3)\""; \
	else \
	  echo "boundary $(1): not as expected (exit $$status)"; tail -5 $(BOUNDARY_FAULTS)/$(1).log; exit 1; \
	fi
endef

define expect-timing-fault
	status=0; ( $(call pnr-script,$(2),$(TIMING_FAULTS)/$(1).log,$(call TIMING_SESSION,slow) OUT_DIR=$(TIMING_FAULTS)/$(1) $(3)) ) \
	  > /dev/null || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(4)" $(TIMING_FAULTS)/$(1).log; then \
	  echo "fault $(1): stopped with \"$(4)\""; \
	else \
	  echo "fault $(1): not caught (exit $$status)"; tail -5 $(TIMING_FAULTS)/$(1).log; exit 1; \
	fi
endef

flat-timing-faults: $(call TIMING_INPUTS,slow) scripts/flat_timing.tcl scripts/clock_report.tcl
	rm -rf $(TIMING_FAULTS)
	mkdir -p $(TIMING_FAULTS)/unmatched_port $(TIMING_FAULTS)/no_clk
	@echo "Control: the func mode as committed"
	$(call pnr-script,scripts/flat_timing.tcl,$(TIMING_FAULTS)/control.log,\
	  $(call TIMING_SESSION,slow) OUT_DIR=$(TIMING_FAULTS)/control MODES=func)
	sed 's/get_ports {in_data\[\*\] in_valid frame_ready}/get_ports {in_data[*] in_valid frame_ready_typo}/' \
	  constraints/aurochs_fb/func.sdc > $(TIMING_FAULTS)/unmatched_port/func.sdc
	if cmp -s constraints/aurochs_fb/func.sdc $(TIMING_FAULTS)/unmatched_port/func.sdc; then \
	  echo "the port name to break is no longer in func.sdc"; exit 1; fi
	sed 's/^\(\*[0-9]* u_bank0\\\.u_macro\)$$/\1_renamed/' $(call TIMING_SPEF,fb_gather,slow) > $(TIMING_FAULTS)/stale.spef
	if cmp -s $(call TIMING_SPEF,fb_gather,slow) $(TIMING_FAULTS)/stale.spef; then \
	  echo "no SRAM instance to rename in the partition SPEF"; exit 1; fi
	printf '%s\n' "create_clock -name tck -period 40.0 [get_ports tck]" "set_propagated_clock [all_clocks]" \
	  > $(TIMING_FAULTS)/no_clk/func.sdc
	@$(call expect-timing-fault,missing_spef,scripts/flat_timing.tcl,\
	  PARTITION_SPEF=$(TIMING_FAULTS)/absent.spef MODES=func,missing input)
	@$(call expect-timing-fault,stale_spef,scripts/flat_timing.tcl,\
	  PARTITION_SPEF=$(TIMING_FAULTS)/stale.spef MODES=func,cells that the netlist lacks)
	@$(call expect-timing-fault,unmatched_port,scripts/flat_timing.tcl,\
	  SDC_DIR=$(TIMING_FAULTS)/unmatched_port MODES=func,names objects that do not exist)
	@$(call expect-timing-fault,no_clk,scripts/clock_report.tcl,\
	  SDC_DIR=$(TIMING_FAULTS)/no_clk CLOCK_REPORT=$(TIMING_FAULTS)/no_clk/clock.txt,have no clock arrival)
	$(call boundary-case,same,{ print },0.0600)
	$(call boundary-case,at_limit,!done && $$5 != "-" { $$5 = sprintf("%.3f"$(boundary_comma) $$5 + 0.050); done = 1 } { print },0.0600)
	$(call boundary-case,past_limit,!done && $$5 != "-" { $$5 = sprintf("%.3f"$(boundary_comma) $$5 + 0.051); done = 1 } { print },0.0600)
	$(call boundary-case,dropped,row != 1 { print },0.0600)
	$(call boundary-case,unconstrained,!done && $$6 != "-" { $$6 = "-"; done = 1 } { print },0.0600)
	$(call boundary-case,load_over,{ print },0.9000)
	@$(call expect-boundary,same,0,Every boundary slack agrees)
	@$(call expect-boundary,at_limit,0,Every boundary slack agrees)
	@$(call expect-boundary,past_limit,1,differ by more than 50 ps)
	@$(call expect-boundary,dropped,1,only in the netlist view)
	@$(call expect-boundary,unconstrained,1,unconstrained in the model view only)
	@$(call expect-boundary,load_over,1,over the partition's budget)
	@echo "Every fault was caught"
