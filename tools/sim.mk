# Simulation checks

SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_WORK = $(BUILD)/sim
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_CELLS = -v $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v
SIM_MODELS = models/sram_single_port_model.v models/$(SRAM_512).v models/$(SRAM_256).v

# Compile and run one testbench: $(1) top, $(2) folder, $(3) sources and
# options, $(4) the line that a passing run prints
define sim-run
	mkdir -p $(2)
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) $(3) 2>&1 | tee $(2)/sim.log
	grep -q "^$(4)$$" $(2)/sim.log || { echo "No '$(4)' in $(2)/sim.log"; exit 1; }
endef

# Four-state reset check of the RTL and of the synthesized netlists
# XCHECK_RTL_DIR points the RTL run at a copy of rtl/ with the same file names.
XCHECK_RTL_DIR ?= rtl
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_RTL = $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(DESIGN_FILES))
XCHECK_TB = tests/xcheck/tb_xcheck.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@echo "Reset X check of the RTL in $(XCHECK_RTL_DIR)"
	test -n "$(DESIGN_FILES)"
	$(call sim-run,tb_xcheck,$(SIM_WORK)/xcheck_rtl,$(XCHECK_RTL) $(SIM_MODELS) $(SIM_CELLS) $(XCHECK_TB),XCHECK PASS)

xcheck-netlist: $(SYNTH_DIR_aurochs_fb)/synth.v $(SYNTH_DIR_fb_gather)/synth.v
	@echo "Reset X check of the synthesized netlists"
	$(call sim-run,tb_xcheck,$(SIM_WORK)/xcheck_netlist,-nospecify $^ $(SIM_MODELS) $(SIM_CELLS) $(XCHECK_TB),XCHECK PASS)
