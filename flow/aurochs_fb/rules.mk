# aurochs_fb top flow targets

TOP_WORK = $(BUILD)/aurochs_fb
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/aurochs_fb/base
TOP_NETLIST ?= $(SYNTH_DIR_aurochs_fb)/synth.v
GATHER_ABSTRACT ?= $(BUILD)/fb_gather/abstract
TOP_FLOW_FILES = $(wildcard flow/aurochs_fb/*.tcl flow/common/*.tcl) flow/aurochs_fb/config.mk
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM_256).lef $(abspath $(GATHER_ABSTRACT))/fb_gather.lef

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/aurochs_fb/config.mk) WORK_HOME=$(abspath $(TOP_WORK)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(SDC_aurochs_fb)) \
  GATHER_ABSTRACT=$(abspath $(GATHER_ABSTRACT)) NUM_CORES=$(NUM_CORES) $(PNR_TOOL_VARS)

.PHONY: place-aurochs_fb picture-aurochs_fb check-floorplan-aurochs_fb check-floorplan-faults

place-aurochs_fb: $(TOP_WORK)/placed.def $(TOP_WORK)/placed.png

# Run the flow from the netlist through detailed placement
$(TOP_WORK)/placed.def: $(TOP_NETLIST) $(SDC_aurochs_fb) $(GATHER_ABSTRACT)/fb_gather.lef \
    $(GATHER_ABSTRACT)/fb_gather_slow.lib $(GATHER_ABSTRACT)/fb_gather_fast.lib $(TOP_FLOW_FILES)
	@echo "Placing aurochs_fb in $(TOP_WORK)"
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	$(TOP_FLOW) place
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb PLACED_DEF=$@ \
	  $(call pnr-script,flow/aurochs_fb/write_def.tcl,$(TOP_WORK)/write_def.log)
	@echo "Placed layout in $@"

# Draw the placed layout
$(TOP_WORK)/placed.png: $(TOP_WORK)/placed.def flow/aurochs_fb/picture.py
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  klayout -zz -r flow/aurochs_fb/picture.py > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	@echo "Picture in $@"
