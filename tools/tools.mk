# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL_EXE ?= $(shell command -v laypnr)
EQUIV_TOOL ?= eqcheck
SDC_HELPER_DIR ?= /opt/signoff

# Synthesis of one level: $(1) level, $(2) output folder, $(3) sources if
# not the level's own
define synth-run
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_RTL="$(or $(3),$(SYNTH_RTL_$(1)))" \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" SYNTH_SDC=$(abspath $(SDC_$(1))) \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIBS)" SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_TOOL) --run-record $(2)/synth_record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log || true
endef

# Place and route flow settings that name the tool
PNR_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL_EXE)

# Run a layout script on its own: $(1) script, $(2) log, $(3) variables
define pnr-script
	$(3) $(PNR_TOOL_EXE) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# The layout tool's own timer settings for the project's timing scripts
TIMER_SETTINGS = $(CURDIR)/tools/timer_settings.tcl

# Extract a routed level's parasitics: $(1) script, $(2) log, $(3) variables
# The layout tool's own extraction gave about 4% more capacitance than the
# open OpenROAD release that sign-off extracts with, on the same layout and
# rules, so the hand-off and flat-timing parasitics come from that release.
EXTRACT_TOOL_EXE ?= $(shell command -v openroad)
EXTRACT_COMMAND = $(EXTRACT_TOOL_EXE) -no_splash -exit
define extract-script
	$(3) $(EXTRACT_COMMAND) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Equivalence of a level's netlist with its RTL: $(1) level, $(2) netlist, $(3) folder,
# $(4) sources and $(5) synthesis folder if not the level's own
# The scan enable is held low and the scan outputs are taken off both sides,
# because the RTL ties them low and the chains drive them in the netlist.
# The checker refuses paths through links, so it runs in the real folder with
# its inputs one folder below.
EQ_BUDGET_S ?= 1500
comma = ,
space = $(subst ,, )
EQ_THREADS ?= $(NUM_CORES)

define eqcheck-run
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_TOOL) ref --top $(1) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) $(foreach box,$(SYNTH_BLACKBOX_$(1)),--blackbox $(box)) \
	  --remove-port scan_out --findings $(3)/in/ref.found -o $(3)/in/ref.v $(or $(4),$(SYNTH_RTL_$(1))) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	python3 tools/drop_output.py $(2) $(3)/in/netlist.v $(1) scan_out
	cp -r $(or $(5),$(SYNTH_DIR_$(1)))/stages $(3)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS_$(1))]" \
	  $(EQ_EXTRA_$(1)) \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(3)/job.yaml
	@echo "Checking $(1) against its RTL in $(3)"
	status=0; cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -15 $(3)/run.log; echo "Equivalence exit status $$status"; exit $$status
endef

# Clocks of each level; the top's two clocks need the control rule off, so
# glitches and crossings are left to the sign-off crossing check
EQ_CLOCKS_fb_gather = clk
EQ_CLOCKS_aurochs_fb = clk, tck
EQ_EXTRA_fb_gather =
EQ_EXTRA_aurochs_fb = "control_rule: off"

# Equivalence of the partition's routed netlist with its RTL
FB_EQ_DIR = $(shell mkdir -p $(FB_FLOW) && realpath $(FB_FLOW))/eqcheck

.PHONY: equivalence-fb_gather
equivalence-fb_gather: route-fb_gather
	$(call eqcheck-run,fb_gather,$(FB_FLOW)/final.v,$(FB_EQ_DIR))

# Equivalence of the top's routed netlist with its RTL, partitions as boxes
TOP_EQ_DIR = $(shell mkdir -p $(TOP_WORK) && realpath $(TOP_WORK))/eqcheck

.PHONY: equivalence-aurochs_fb
equivalence-aurochs_fb: route-aurochs_fb
	$(call eqcheck-run,aurochs_fb,$(TOP_WORK)/final.v,$(TOP_EQ_DIR))

# Equivalence of the status clear ECO's routed netlist with the patched RTL
# The ECO's folders and sources are set in eco/eco.mk.
ECO_SC_EQ_DIR = $(shell mkdir -p $(ECO_SC) && realpath $(ECO_SC))/eqcheck

.PHONY: equivalence-eco-status-clear
equivalence-eco-status-clear: eco-status-clear
	$(call eqcheck-run,aurochs_fb,$(ECO_SC)/final.v,$(ECO_SC_EQ_DIR),$(ECO_SC_RTL),$(ECO_SC_SYNTH))
