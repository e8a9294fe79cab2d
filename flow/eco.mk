# Timing ECO stage on a routed level

ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN ?= 0.05
ECO_FILL_SHARE ?= 0.008
ECO_SRAM_READ_DERATE ?=
ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
ECO_DIODE_CELLS = sg13g2_antennanp

# SRAM clock lead, set on extracted wires
# The target is the level's SRAM_CLOCK_EARLY, unless make is given one.
eco-level = $(notdir $(patsubst %/base,%,$(1)))
eco-lead-target = $(or $(SRAM_CLOCK_EARLY),$(shell sed -n 's/^export SRAM_CLOCK_EARLY *[?:]*= *//p' flow/$(call eco-level,$(1))/config.mk))

# Sign-off's slow corner, on which the lead is set: the capacitance scale of
# its parasitics, and the script that extracts them
ECO_SLOW_C_SCALE = $(TIMING_C_SCALE_slow)
ECO_SPEF_SCRIPT = flow/common/write_spef.tcl

# Repair a level's routed database: $(1) base results, $(2) ECO results,
# $(3) slow libraries, $(4) fast libraries, $(5) the layouts that the
# extraction reads, $(6) the base stage it starts from (6_final unless given)
# The patched layout is written as the 6_final files of a flow variant of
# its own, whose GDS the flow then streams.
define eco-run
	mkdir -p $(2)
	$(call pnr-script,flow/common/eco.tcl,$(2)/eco.log,\
	  NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  SLOW_LIB_FILES="$(3)" FAST_LIB_FILES="$(4)" FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DIODE_CELLS="$(ECO_DIODE_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_SHARE=$(ECO_FILL_SHARE) \
	  ECO_SRAM_READ_DERATE="$(ECO_SRAM_READ_DERATE)" \
	  SRAM_CLOCK_EARLY=$(call eco-lead-target,$(1)) \
	  ECO_LEF_FILES="$(abspath $(5))" ECO_SLOW_C_SCALE=$(ECO_SLOW_C_SCALE) \
	  ECO_SPEF_SCRIPT=$(abspath $(ECO_SPEF_SCRIPT)) ECO_EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	  ODB_IN=$(abspath $(1))/$(or $(6),6_final).odb SDC_IN=$(abspath $(1))/$(or $(6),6_final).sdc \
	  ODB_OUT=$(abspath $(2))/6_final.odb DEF_OUT=$(abspath $(2))/6_final.def \
	  VERILOG_OUT=$(abspath $(2))/6_final.v SDC_OUT=$(abspath $(2))/6_final.sdc DRC_OUT=$(abspath $(2))/eco_drc.rpt)
	grep -E "^ECO (before|after|hold|SRAM)" $(2)/eco.log
endef
