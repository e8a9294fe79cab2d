# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL_EXE ?= $(shell command -v laypnr)
EQUIV_TOOL ?= eqcheck
SDC_HELPER_DIR ?= /opt/signoff

# Synthesis of one level: $(1) level, $(2) output folder
define synth-run
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_RTL="$(SYNTH_RTL_$(1))" \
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
