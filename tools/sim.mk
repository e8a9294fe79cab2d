# Simulation checks

SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_WORK = $(BUILD)/sim

# Compile and run one testbench: $(1) top, $(2) folder, $(3) sources and
# options, $(4) the line that a passing run prints
define sim-run
	mkdir -p $(2)
	start=$$(date +%s%N); status=0; \
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) $(3) 2>&1 | tee $(2)/sim.log || status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "Run time of $(1): $$((tenths / 10)).$$((tenths % 10)) s" | tee -a $(2)/sim.log; exit $$status
	grep -q "^$(4)$$" $(2)/sim.log || { echo "No '$(4)' in $(2)/sim.log"; exit 1; }
endef

# Macro defined for one run: $(1) name
sim-define = -D$(1)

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

# Netlists of the layout
# The scan, BIST and layout X checks read both levels together: the flow's
# routed netlists, or with SIM_NETLIST=placed netlists written here from the
# placed databases, so that a placed run never reads a netlist older than its
# layout.
SIM_NETLIST ?= routed
LAYOUT_LEVELS = fb_gather aurochs_fb
ROUTED_NETLIST_fb_gather ?= $(FB_FLOW)/final.v
ROUTED_NETLIST_aurochs_fb ?= $(TOP_WORK)/final.v
PLACED_DB_fb_gather ?= $(FB_RESULTS)/3_place.odb
PLACED_DB_aurochs_fb ?= $(TOP_RESULTS)/3_place.odb
PLACED_NETLIST_DIR = $(BUILD)/sim/placed
LAYOUT_WORK = $(SIM_WORK)/$(SIM_NETLIST)

ifeq ($(SIM_NETLIST),routed)
LAYOUT_NETLIST_fb_gather ?= $(ROUTED_NETLIST_fb_gather)
LAYOUT_NETLIST_aurochs_fb ?= $(ROUTED_NETLIST_aurochs_fb)
else ifeq ($(SIM_NETLIST),placed)
LAYOUT_NETLIST_fb_gather ?= $(PLACED_NETLIST_DIR)/fb_gather.v
LAYOUT_NETLIST_aurochs_fb ?= $(PLACED_NETLIST_DIR)/aurochs_fb.v
else
$(error SIM_NETLIST must be routed or placed, not '$(SIM_NETLIST)')
endif
LAYOUT_NETLISTS = $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_NETLIST_$(level)))

define placed-netlist
$$(PLACED_NETLIST_DIR)/$(1).v: $$(PLACED_DB_$(1))
	mkdir -p $$(PLACED_NETLIST_DIR)
	$$(call pnr-script,flow/common/write_netlist.tcl,$$(PLACED_NETLIST_DIR)/$(1).log,\
	  ODB_FILE=$$(abspath $$<) VERILOG_FILE=$$(abspath $$@))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call placed-netlist,$(level))))

# Scan shift check of the layout netlists
# Each measured chain length is compared with the flow's chain report of its
# level.
SCAN_WORK ?= $(LAYOUT_WORK)/scan
SCAN_NETLISTS ?= $(LAYOUT_NETLISTS)
SCAN_REPORT_fb_gather ?= $(FB_FLOW)/reports/$(PLATFORM)/fb_gather/base/scan_chains.rpt
SCAN_REPORT_aurochs_fb ?= $(TOP_WORK)/reports/$(PLATFORM)/aurochs_fb/base/scan_chains.rpt

.PHONY: scan-shift

scan-shift: $(SCAN_NETLISTS)
	@echo "Scan shift check of $(SCAN_NETLISTS)"
	$(call sim-run,tb_scan_shift,$(SCAN_WORK),-nospecify $(SCAN_NETLISTS) -f tests/scan/files.f,SCAN SHIFT PASS)
	python3 tests/scan/compare_chains.py $(SCAN_WORK)/sim.log $(SCAN_REPORT_aurochs_fb) $(SCAN_REPORT_fb_gather)

# Memory BIST of the layout netlists, through the test port
BIST_WORK ?= $(LAYOUT_WORK)/bist
BIST_PLUSARGS ?=

.PHONY: bist-layout

bist-layout: $(LAYOUT_NETLISTS)
	@echo "March C- BIST of $(LAYOUT_NETLISTS)"
	$(call sim-run,tb_bist,$(BIST_WORK),-nospecify $(LAYOUT_NETLISTS) -f tests/bist/files.f $(BIST_PLUSARGS),BIST PASS)

# Reset X check of the layout netlists
XCHECK_LAYOUT_WORK ?= $(LAYOUT_WORK)/xcheck
XCHECK_NETLISTS ?= $(LAYOUT_NETLISTS)

.PHONY: xcheck-layout

xcheck-layout: $(XCHECK_NETLISTS)
	@echo "Reset X check of $(XCHECK_NETLISTS)"
	$(call sim-run,tb_xcheck,$(XCHECK_LAYOUT_WORK),-nospecify $(XCHECK_NETLISTS) -f tests/xcheck/files.f +case=$(XCHECK_CASE),XCHECK PASS)

# All three checks of the layout netlists
# sim-routed runs each check even when one before it fails, then lists the
# run times of this run's logs.
.PHONY: sim-layout sim-routed

sim-layout: scan-shift bist-layout xcheck-layout

sim-routed:
	rm -rf $(addprefix $(SIM_WORK)/routed/,scan bist xcheck)
	status=0; $(MAKE) --no-print-directory --keep-going SIM_NETLIST=routed sim-layout || status=$$?; \
	grep -H "^Run time" $(SIM_WORK)/routed/*/sim.log || true; exit $$status

# The simulation checks on deliberate faults
# Each copy carries one fault, and its check must fail for that reason. The
# netlist faults are made in the layout netlists of SIM_NETLIST.
FAULT_WORK = $(SIM_WORK)/faults
SRAM_FAULT = u_gather1.u_bank2:17:5:1
SRAM_FAULT_FOUND = FAIL: BIST reports memory $(firstword $(subst :, ,$(SRAM_FAULT))) failing

define expect-sim-fault
	status=0; $(MAKE) --no-print-directory $(1) > $(FAULT_WORK)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(FAULT_WORK)/$(2).log; then \
	  echo "fault $(2): caught ($(3))"; \
	else \
	  echo "fault $(2): not caught (exit $$status), see $(FAULT_WORK)/$(2).log"; exit 1; \
	fi
endef

.PHONY: sim-faults

sim-faults: $(LAYOUT_NETLISTS)
	rm -rf $(FAULT_WORK) && mkdir -p $(FAULT_WORK)/rtl
	cp rtl/*.sv $(FAULT_WORK)/rtl/
	sed -f tests/xcheck/unreset_ingest_state.sed rtl/fb_ingest.sv > $(FAULT_WORK)/rtl/fb_ingest.sv
	! cmp -s rtl/fb_ingest.sv $(FAULT_WORK)/rtl/fb_ingest.sv
	@$(call expect-sim-fault,xcheck-rtl XCHECK_RTL_DIR=$(FAULT_WORK)/rtl SIM_WORK=$(FAULT_WORK),unreset_ingest_state,FAIL: in_ready is x)
	python3 tests/xcheck/unreset_flops.py $(LAYOUT_NETLIST_aurochs_fb) $(FAULT_WORK)/aurochs_fb_unreset.v '\u_ingest.state['
	@$(call expect-sim-fault,xcheck-layout XCHECK_NETLISTS="$(FAULT_WORK)/aurochs_fb_unreset.v $(LAYOUT_NETLIST_fb_gather)" \
	  XCHECK_LAYOUT_WORK=$(FAULT_WORK)/unreset,unreset_netlist_state,FAIL: in_ready is x)
	python3 tests/scan/break_chain.py cut $(LAYOUT_NETLIST_fb_gather) $(FAULT_WORK)/fb_gather_cut.v
	@$(call expect-sim-fault,scan-shift SCAN_NETLISTS="$(FAULT_WORK)/fb_gather_cut.v $(LAYOUT_NETLIST_aurochs_fb)" \
	  SCAN_WORK=$(FAULT_WORK)/cut,scan_cut,matches at no length)
	python3 tests/scan/break_chain.py bypass --flop 2000 $(LAYOUT_NETLIST_aurochs_fb) $(FAULT_WORK)/aurochs_fb_bypass.v
	@$(call expect-sim-fault,scan-shift SCAN_NETLISTS="$(LAYOUT_NETLIST_fb_gather) $(FAULT_WORK)/aurochs_fb_bypass.v" \
	  SCAN_WORK=$(FAULT_WORK)/bypass,scan_bypass,agree with the reports$(comma) 1 do not)
	@$(call expect-sim-fault,bist-layout BIST_PLUSARGS=+sram_fault=$(SRAM_FAULT) BIST_WORK=$(FAULT_WORK)/bist,sram_stuck_bit,$(SRAM_FAULT_FOUND))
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

# Status clear ECO: snapshot handshake in scan capture, four-state only
# It runs on the ECO's patched copy of the sources.
ECO_CAPTURE_SRC = $(BUILD)/eco/status_clear/src

.PHONY: eco-status-clear-capture
eco-status-clear-capture: eco-status-clear-src
	$(call sim-run,fb_capture_tb,$(SIM_WORK)/eco_status_clear_capture,$(addprefix $(ECO_CAPTURE_SRC)/,$(DESIGN_FILES)) $(filter-out tests/xcheck/%,$(shell cat tests/xcheck/files.f)) $(ECO_CAPTURE_SRC)/tb/fb_capture_tb.sv,BENCH PASS)
