# Simulation checks

SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_WORK = $(BUILD)/sim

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

# Take the workload case of the package's lane count
XCHECK_LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(RTL_PKG))
XCHECK_CASE = tests/cases/workload$(if $(filter-out 64,$(XCHECK_LANES)),_l$(XCHECK_LANES))

.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@echo "Reset X check of the RTL in $(XCHECK_RTL_DIR)"
	test -n "$(DESIGN_FILES)"
	$(call sim-run,tb_xcheck,$(SIM_WORK)/xcheck_rtl,$(XCHECK_RTL) -f tests/xcheck/files.f +case=$(XCHECK_CASE),XCHECK PASS)

xcheck-netlist: $(SYNTH_DIR_aurochs_fb)/synth.v $(SYNTH_DIR_fb_gather)/synth.v
	@echo "Reset X check of the synthesized netlists"
	$(call sim-run,tb_xcheck,$(SIM_WORK)/xcheck_netlist,-nospecify $^ -f tests/xcheck/files.f +case=$(XCHECK_CASE),XCHECK PASS)

# Scan shift check of the placed netlists of both levels
# The netlists are written here from the placed databases, so that the check
# never reads a netlist older than the layout.
SCAN_WORK = $(SIM_WORK)/scan
SCAN_LEVELS = fb_gather aurochs_fb
SCAN_PLACED_fb_gather = $(FB_RESULTS)/3_place.odb
SCAN_PLACED_aurochs_fb = $(TOP_RESULTS)/3_place.odb
SCAN_REPORT_fb_gather = $(FB_FLOW)/reports/$(PLATFORM)/fb_gather/base/scan_chains.rpt
SCAN_REPORT_aurochs_fb = $(TOP_WORK)/reports/$(PLATFORM)/aurochs_fb/base/scan_chains.rpt
SCAN_NETLISTS ?= $(foreach level,$(SCAN_LEVELS),$(SCAN_WORK)/$(level)_placed.v)

define scan-netlist
$$(SCAN_WORK)/$(1)_placed.v: $$(SCAN_PLACED_$(1))
	mkdir -p $$(SCAN_WORK)
	$$(call pnr-script,flow/common/write_netlist.tcl,$$(SCAN_WORK)/$(1)_netlist.log,\
	  ODB_FILE=$$(abspath $$<) VERILOG_FILE=$$(abspath $$@))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan-netlist,$(level))))

.PHONY: scan-shift

scan-shift: $(SCAN_NETLISTS)
	@echo "Scan shift check of $(SCAN_NETLISTS)"
	$(call sim-run,tb_scan_shift,$(SCAN_WORK),-nospecify $(SCAN_NETLISTS) -f tests/scan/files.f,SCAN SHIFT PASS)
	python3 tests/scan/compare_chains.py $(SCAN_WORK)/sim.log $(SCAN_REPORT_aurochs_fb) $(SCAN_REPORT_fb_gather)

# The simulation checks on deliberate faults
# Each copy carries one fault, and its check must fail for that reason.
FAULT_WORK = $(SIM_WORK)/faults

define expect-sim-fault
	status=0; $(MAKE) --no-print-directory $(1) > $(FAULT_WORK)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(FAULT_WORK)/$(2).log; then \
	  echo "fault $(2): caught ($(3))"; \
	else \
	  echo "fault $(2): not caught (exit $$status), see $(FAULT_WORK)/$(2).log"; exit 1; \
	fi
endef

.PHONY: sim-faults

sim-faults: $(SCAN_WORK)/fb_gather_placed.v $(SCAN_WORK)/aurochs_fb_placed.v
	rm -rf $(FAULT_WORK) && mkdir -p $(FAULT_WORK)/rtl
	cp rtl/*.sv $(FAULT_WORK)/rtl/
	sed -f tests/xcheck/unreset_ingest_state.sed rtl/fb_ingest.sv > $(FAULT_WORK)/rtl/fb_ingest.sv
	! cmp -s rtl/fb_ingest.sv $(FAULT_WORK)/rtl/fb_ingest.sv
	@$(call expect-sim-fault,xcheck-rtl XCHECK_RTL_DIR=$(FAULT_WORK)/rtl SIM_WORK=$(FAULT_WORK),unreset_ingest_state,FAIL: in_ready is x)
	python3 tests/scan/break_chain.py cut $(SCAN_WORK)/fb_gather_placed.v $(FAULT_WORK)/fb_gather_cut.v
	@$(call expect-sim-fault,scan-shift SCAN_NETLISTS="$(FAULT_WORK)/fb_gather_cut.v $(SCAN_WORK)/aurochs_fb_placed.v" \
	  SIM_WORK=$(FAULT_WORK)/cut,scan_cut,matches at no length)
	python3 tests/scan/break_chain.py bypass --flop 2000 $(SCAN_WORK)/aurochs_fb_placed.v $(FAULT_WORK)/aurochs_fb_bypass.v
	@$(call expect-sim-fault,scan-shift SCAN_NETLISTS="$(SCAN_WORK)/fb_gather_placed.v $(FAULT_WORK)/aurochs_fb_bypass.v" \
	  SIM_WORK=$(FAULT_WORK)/bypass,scan_bypass,agree with the reports$(comma) 1 do not)
	@echo "Every simulation fault was caught"

# Bench workload at 16 lanes, outside sign-off
# The package copy at 16 lanes is the one that LANES=16 synthesis uses; the
# bench selects the 16-lane cases and checks the 10-cycle segment latency.
BENCH16_PKG = $(BUILD)/synth/pkg_lanes16/fb_pkg.sv
BENCH16_RTL = $(BENCH16_PKG) $(filter-out $(RTL_PKG),$(DESIGN_FILES))

.PHONY: bench-lanes16
bench-lanes16:
	$(MAKE) --no-print-directory LANES=16 $(BENCH16_PKG)
	$(call sim-run,fb_tb,$(SIM_WORK)/bench_lanes16,$(BENCH16_RTL) $(filter-out tests/xcheck/%,$(shell cat tests/xcheck/files.f)) tb/fb_tb.sv +lanes=16 +test=workload +period_ns=8,BENCH PASS)
