# aurochs_fb top flow targets

TOP_WORK = $(BUILD)/aurochs_fb
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/aurochs_fb/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/aurochs_fb/eco
TOP_ECO_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_slow.lib
TOP_ECO_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_fast.lib
TOP_NETLIST ?= $(SYNTH_DIR_aurochs_fb)/synth.v
GATHER_ABSTRACT ?= $(BUILD)/fb_gather/abstract
GATHER_GDS ?= $(BUILD)/fb_gather/final.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM_256).lef $(abspath $(GATHER_ABSTRACT))/fb_gather.lef

# Inputs of each stage, for the content checks below
# Placement takes every file of this folder and every common script, so that
# a new or renamed script counts without an edit here. Left out are this file
# and the common scripts that only the picture, report, abstract and SPEF
# rules read. The ECO's own scripts restart routing only. A setting that the
# configuration lets the command line override counts by its value.
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_ROUTE_FILES = flow/common/eco.tcl flow/eco.mk flow/common/write_spef.tcl
TOP_OTHER_FILES = flow/aurochs_fb/rules.mk \
  $(addprefix flow/common/,abstract.tcl picture.tcl report_place.tcl write_netlist.tcl write_spef.tcl)
TOP_FLOW_FILES = $(filter-out $(TOP_ROUTE_FILES) $(TOP_OTHER_FILES),$(sort $(wildcard flow/aurochs_fb/* flow/common/*.tcl)))
TOP_PLACE_INPUTS = $(TOP_NETLIST) $(SDC_aurochs_fb) \
  $(addprefix $(GATHER_ABSTRACT)/fb_gather,.lef _slow.lib _fast.lib) $(TOP_FLOW_FILES)
TOP_SETTINGS := $(shell sed -n 's/^ *export *\([A-Z_0-9]*\) *?=.*/\1/p' flow/aurochs_fb/config.mk)
TOP_PLACE_VALUES = $(foreach name,$(TOP_SETTINGS),$(name)=$($(name)))
TOP_ROUTE_VALUES = ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_READ_DERATE=$(TOP_ECO_SRAM_READ_DERATE)

# Setup margin of the top's ECO
# Sign-off's slow corner adds about 12% to the capacitance of nominal
# extraction, and the top's long wires feel it most: a scan input path that
# kept 0.15 ns here missed by 0.007 ns there.
TOP_ECO_SETUP_MARGIN ?= 0.25

# Extra setup slack asked of the warp banks' reads in the top's ECO
# The specification asks 0.3 ns of every SRAM path, 0.05 ns above the margin,
# and sign-off's slow corner has read a long read wire below the ECO's own
# timing. A late derate of 1.075 on the banks' clock to output of about 5 ns,
# against the constraints' 1.05, asks those paths for 0.125 ns more.
TOP_ECO_SRAM_READ_DERATE ?= 1.075

# The flow itself goes by time stamps, so it is told that every input above
# is old, and the stamps decide.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/aurochs_fb/config.mk) WORK_HOME=$(abspath $(TOP_WORK)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(SDC_aurochs_fb)) \
  GATHER_ABSTRACT=$(abspath $(GATHER_ABSTRACT)) GATHER_GDS=$(abspath $(GATHER_GDS)) NUM_CORES=$(NUM_CORES) $(PNR_TOOL_VARS) \
  $(foreach file,$(TOP_PLACE_INPUTS) $(TOP_ROUTE_FILES),-o $(abspath $(file)))

# Write a stage's stamp only when its inputs read differently: $(1) stage,
# $(2) files, $(3) values
# The stamp's date then moves only on a change of content, whatever the
# files' dates.
define top-stamp
	mkdir -p $(TOP_STAMPS)
	@sum=$$( (md5sum $(2) | sed 's|  .*/|  |' && echo '$(3)') | md5sum | cut -d' ' -f1); \
	if [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" != "$$sum" ]; then \
	  echo "Inputs of the top's $(1) stage changed: it restarts"; \
	  echo $$sum > $(TOP_STAMPS)/$(1); \
	else \
	  echo "Inputs of the top's $(1) stage read as before"; \
	fi
endef

.PHONY: place-aurochs_fb route-aurochs_fb check-floorplan-aurochs_fb check-floorplan-fb_gather check-floorplan-faults \
  aurochs_fb-inputs

$(TOP_STAMPS)/place: $(TOP_PLACE_INPUTS) aurochs_fb-inputs
	$(call top-stamp,place,$(TOP_PLACE_INPUTS),$(TOP_PLACE_VALUES))

$(TOP_STAMPS)/route: $(TOP_ROUTE_FILES) aurochs_fb-inputs
	$(call top-stamp,route,$(TOP_ROUTE_FILES),$(TOP_ROUTE_VALUES))

place-aurochs_fb: $(TOP_WORK)/placed.def $(TOP_WORK)/place_timing_slow.rpt $(TOP_WORK)/placed.png

# Run the flow from the netlist through detailed placement
$(TOP_WORK)/placed.def: $(TOP_STAMPS)/place
	@echo "Placing aurochs_fb in $(TOP_WORK)"
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	$(TOP_FLOW) place
	$(call pnr-script,flow/common/write_def.tcl,$(TOP_WORK)/write_def.log,\
	  ODB_FILE=$(abspath $(TOP_RESULTS))/3_place.odb DEF_FILE=$(abspath $@))
	@echo "Placed layout in $@"

# Clock tree, routing, fill, the timing ECO and GDS on the placed layout
# final.def and final.gds are the layout that sign-off reads; the GDS holds
# the partitions' own GDS. The ECO starts from the filled route: the flow's
# final report would extract it first, and the extraction stops on a short
# that the router left, which the ECO's reroute of violations clears.
route-aurochs_fb: $(TOP_WORK)/final.def

$(TOP_WORK)/final.def: ECO_SETUP_MARGIN = $(TOP_ECO_SETUP_MARGIN)
$(TOP_WORK)/final.def: ECO_SRAM_READ_DERATE = $(TOP_ECO_SRAM_READ_DERATE)

$(TOP_WORK)/final.def: $(TOP_WORK)/placed.def $(GATHER_GDS) $(TOP_STAMPS)/route
	@echo "Routing aurochs_fb in $(TOP_WORK)"
	$(TOP_FLOW) $(abspath $(TOP_RESULTS))/6_1_fill.odb $(abspath $(TOP_RESULTS))/6_1_fill.sdc
	$(call eco-run,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_LIBS_slow),$(TOP_ECO_LIBS_fast),$(TIMING_LEFS_aurochs_fb),6_1_fill)
	mkdir -p $(TOP_WORK)/logs/$(PLATFORM)/aurochs_fb/eco $(TOP_WORK)/objects/$(PLATFORM)/aurochs_fb/eco
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds
	cmp -s $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/final.gds || cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cmp -s $(TOP_ECO_RESULTS)/6_final.v $(TOP_WORK)/final.v || cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_WORK)/final.v
	cp $(TOP_ECO_RESULTS)/6_final.def $@
	@echo "Routed layout in $@ and $(TOP_WORK)/final.gds"

# Time the placed layout at the slow corner
$(TOP_WORK)/place_timing_slow.rpt: $(TOP_WORK)/placed.def
	$(call pnr-script,flow/common/report_place.tcl,$(TOP_WORK)/place_timing.log,\
	  ODB_FILE=$(abspath $(TOP_RESULTS))/3_place.odb SDC_FILE=$(abspath $(TOP_RESULTS))/3_place.sdc \
	  REPORT_FILE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib $(abspath $(GATHER_ABSTRACT))/fb_gather_slow.lib")
	grep "Setup WNS" $(TOP_WORK)/place_timing.log

# Draw the placed layout
$(TOP_WORK)/placed.png: $(TOP_WORK)/placed.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) LEF_FILES="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/common/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	@echo "Picture in $@"

# Floorplan and scan check of a placed level
# FLOORPLAN_FREEZE=1 also fails an outline off the frozen one.
CHECK_WORK = $(BUILD)/check
FLOORPLAN_FREEZE ?= 0
FLOORPLAN_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FREEZE=$(FLOORPLAN_FREEZE) openroad -no_splash -exit scripts/check_floorplan.tcl
TOP_MACRO_LEFS = $(SRAM_DIR)/lef/$(SRAM_256).lef $(abspath $(GATHER_ABSTRACT))/fb_gather.lef
GATHER_PLACED ?= $(BUILD)/fb_gather/fb_gather_placed.def

check-floorplan-aurochs_fb: $(TOP_WORK)/placed.def
	CHECK_LEVEL=aurochs_fb CHECK_DEF=$< CHECK_CONFIG=flow/aurochs_fb/config.mk CHECK_LEFS="$(TOP_MACRO_LEFS)" \
	  CHECK_STITCHED=1 $(FLOORPLAN_CHECK) | grep -v '^\[INFO'

check-floorplan-fb_gather: $(GATHER_PLACED)
	CHECK_LEVEL=fb_gather CHECK_DEF=$< CHECK_CONFIG=flow/fb_gather/config.mk CHECK_LEFS="$(SRAM_DIR)/lef/$(SRAM_512).lef" \
	  CHECK_STITCHED=1 $(FLOORPLAN_CHECK) | grep -v '^\[INFO'

# The check on deliberate faults
# Each entry is a layout, its settings and the one check that must fail; the
# partition's clean test layout must pass. The top's faults are edits of the
# placed top layout.
FAULTS = tests/faults
PARTITION_FAULTS = unturned_bank.def:partition.mk:orientation missing_keepout.def:partition.mk:keep-out \
  north_pin.def:partition.mk:pins partition.def:routing_above_metal5.mk:layers

define expect-fault
	status=0; $(1) > $(CHECK_WORK)/$(2).log 2>&1 || status=$$?; \
	failing=$$(grep -E '^FAIL ' $(CHECK_WORK)/$(2).log | awk '{print $$2}' | tr '\n' ' '); \
	if [ $$status -ne 0 ] && [ "$$failing" = "$(3) " ]; then \
	  echo "fault $(2): caught by $(3)"; \
	else \
	  echo "fault $(2): not caught as expected (exit $$status, failing: $$failing)"; exit 1; \
	fi
endef

check-floorplan-faults: $(TOP_WORK)/placed.def
	mkdir -p $(CHECK_WORK)
	@echo "Control: the clean partition test layout"
	CHECK_LEVEL=fb_gather CHECK_DEF=$(FAULTS)/partition.def CHECK_CONFIG=$(FAULTS)/partition.mk \
	  CHECK_LEFS="$(SRAM_DIR)/lef/$(SRAM_512).lef" $(FLOORPLAN_CHECK) > $(CHECK_WORK)/control.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_WORK)/control.log; exit 1; }
	@for fault in $(PARTITION_FAULTS); do \
	  IFS=: read layout settings check <<< "$$fault"; \
	  $(call expect-fault,CHECK_LEVEL=fb_gather CHECK_DEF=$(FAULTS)/$$layout CHECK_CONFIG=$(FAULTS)/$$settings \
	    CHECK_LEFS="$(SRAM_DIR)/lef/$(SRAM_512).lef" $(FLOORPLAN_CHECK),$${layout%.def}_$${settings%.mk},$$check); \
	done
	sed -f $(FAULTS)/moved_frame_valid.sed $(TOP_WORK)/placed.def > $(CHECK_WORK)/moved_frame_valid.def
	@$(call expect-fault,CHECK_LEVEL=aurochs_fb CHECK_DEF=$(CHECK_WORK)/moved_frame_valid.def \
	  CHECK_CONFIG=flow/aurochs_fb/config.mk CHECK_LEFS="$(TOP_MACRO_LEFS)" $(FLOORPLAN_CHECK),moved_frame_valid,pins)
	sed -f $(FAULTS)/west_pin_beside_row.sed $(TOP_WORK)/placed.def > $(CHECK_WORK)/west_pin_beside_row.def
	@$(call expect-fault,CHECK_LEVEL=aurochs_fb CHECK_DEF=$(CHECK_WORK)/west_pin_beside_row.def \
	  CHECK_CONFIG=flow/aurochs_fb/config.mk CHECK_LEFS="$(TOP_MACRO_LEFS)" $(FLOORPLAN_CHECK),west_pin_beside_row,pins)
	sed -f $(FAULTS)/unflipped_south.sed $(TOP_WORK)/placed.def > $(CHECK_WORK)/unflipped_south.def
	@$(call expect-fault,CHECK_LEVEL=aurochs_fb CHECK_DEF=$(CHECK_WORK)/unflipped_south.def \
	  CHECK_CONFIG=flow/aurochs_fb/config.mk CHECK_LEFS="$(TOP_MACRO_LEFS)" $(FLOORPLAN_CHECK),unflipped_south,orientation)
	@$(call expect-fault,CHECK_LEVEL=aurochs_fb CHECK_DEF=$(TOP_WORK)/placed.def \
	  CHECK_CONFIG=$(FAULTS)/top_above_topmetal1.mk CHECK_LEFS="$(TOP_MACRO_LEFS)" $(FLOORPLAN_CHECK),top_above_topmetal1,layers)
	@echo "Every fault was caught"

# Picture of the routed top
$(TOP_WORK)/final.png: $(TOP_WORK)/final.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) LEF_FILES="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/common/picture.tcl > $(TOP_WORK)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/final_picture.log; exit 1; }
