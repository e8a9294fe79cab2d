# fb_gather partition flow

FB_CONFIG = flow/fb_gather/config.mk
# A LANES variant runs in a folder of its own, so that it leaves the default's
# results and abstract alone.
FB_FLOW = $(BUILD)/fb_gather$(if $(strip $(LANES)),/lanes$(LANES))
FB_RESULTS = $(FB_FLOW)/results/$(PLATFORM)/fb_gather/base
FB_ECO_RESULTS = $(FB_FLOW)/results/$(PLATFORM)/fb_gather/eco
FB_STAMPS = $(FB_FLOW)/stamps
FB_NETLIST = $(abspath $(SYNTH_DIR_fb_gather)/synth.v)
FB_SDC = $(abspath $(SDC_fb_gather))

# Scripts read by each stage, for the content checks below
FB_STAGE_2_1_floorplan = $(FB_CONFIG) flow/fb_gather/pins.tcl flow/common/pin_helpers.tcl \
  flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/fastroute.tcl
FB_VALUES_2_1_floorplan = FB_WIDTH=$(FB_WIDTH) FB_HEIGHT=$(FB_HEIGHT)
FB_STAGE_2_2_floorplan_macro = flow/fb_gather/macros.tcl
FB_STAGE_2_3_floorplan_tapcell = flow/common/tapcell.tcl
FB_STAGE_2_4_floorplan_pdn = flow/fb_gather/pdn.tcl flow/fb_gather/sram_straps.tcl
FB_STAGE_3_1_place_gp_skip_io = flow/fb_gather/global_place.tcl flow/common/scan_stitch.tcl \
  flow/common/pin_helpers.tcl
FB_VALUES_3_1_place_gp_skip_io = PLACE_DENSITY=$(PLACE_DENSITY)
FB_STAGE_3_5_place_dp = flow/fb_gather/detail_place.tcl flow/fb_gather/port_buffers.tcl flow/fb_gather/pin_ties.tcl flow/fb_gather/pin_registers.tcl \
  flow/common/place_repair.tcl flow/common/fanout_tree.tcl
FB_STAGE_4_1_cts = flow/fb_gather/release_bands.tcl flow/common/post_cts.tcl flow/common/sram_clock.tcl
FB_VALUES_4_1_cts = SRAM_CLOCK_EARLY=$(SRAM_CLOCK_EARLY) SRAM_CLOCK_DELAY_CELL=$(SRAM_CLOCK_DELAY_CELL) CTS_ARGS=$(CTS_ARGS)
FB_STAGE_5_1_grt = flow/common/fastroute.tcl
FB_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io \
  3_5_place_dp 4_1_cts 5_1_grt

FB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FB_CONFIG)) WORK_HOME=$(abspath $(FB_FLOW)) \
  NUM_CORES=$(NUM_CORES) FB_NETLIST=$(FB_NETLIST) FB_SDC=$(FB_SDC) $(PNR_TOOL_VARS) \
  $(foreach file,$(sort $(foreach stage,$(FB_STAGES),$(FB_STAGE_$(stage)))),-o $(abspath $(file))) \
  -o $(abspath $(FB_RESULTS))/1_2_yosys.v -o $(abspath $(FB_RESULTS))/1_2_yosys.sdc

.PHONY: fb_gather-inputs place-fb_gather groute-fb_gather abstract-fb_gather

# Hand the flow its inputs, and drop each stage whose inputs' content changed
# The flow itself goes by time stamps; a stage is redone here only if the
# netlist, the constraints or one of its scripts reads differently.
fb_gather-inputs: $(SYNTH_DIR_fb_gather)/synth.v $(SDC_fb_gather)
	mkdir -p $(FB_RESULTS) $(FB_STAMPS)
	if ! cmp -s $(SYNTH_DIR_fb_gather)/synth.v $(FB_RESULTS)/1_2_yosys.v \
	   || ! cmp -s $(SDC_fb_gather) $(FB_RESULTS)/1_2_yosys.sdc; then \
	  echo "Netlist or constraints changed: the flow restarts from the floorplan"; \
	  cp $(SYNTH_DIR_fb_gather)/synth.v $(FB_RESULTS)/1_2_yosys.v; \
	  cp $(SDC_fb_gather) $(FB_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(FB_RESULTS)/1_synth.*; \
	fi
	$(foreach stage,$(FB_STAGES),\
	  sum=$$( (cat $(FB_STAGE_$(stage)); echo '$(FB_VALUES_$(stage))') | md5sum | cut -d' ' -f1); \
	  if [ "$$(cat $(FB_STAMPS)/$(stage) 2>/dev/null)" != "$$sum" ]; then \
	    echo "Scripts of $(stage) changed: the flow restarts there"; \
	    rm -f $(FB_RESULTS)/$(stage).odb; \
	    echo $$sum > $(FB_STAMPS)/$(stage); \
	  fi;)

# Placement, then a DEF, a timing report and a picture of the placed partition
place-fb_gather: fb_gather-inputs
	@echo "Placing fb_gather in $(FB_FLOW)"
	$(FB_ORFS) place
	$(MAKE) --no-print-directory $(FB_FLOW)/fb_gather_placed.def $(FB_FLOW)/place_timing_slow.rpt $(FB_FLOW)/fb_gather_placed.png

$(FB_FLOW)/fb_gather_placed.def: $(FB_RESULTS)/3_place.odb
	$(call pnr-script,flow/common/write_def.tcl,$(FB_FLOW)/write_def.log,\
	  ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@))

$(FB_FLOW)/place_timing_slow.rpt: $(FB_RESULTS)/3_place.odb flow/common/report_place.tcl
	$(call pnr-script,flow/common/report_place.tcl,$(FB_FLOW)/place_timing.log,\
	  ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(FB_RESULTS))/3_place.sdc REPORT_FILE=$(abspath $@) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib")
	grep "Setup WNS" $(FB_FLOW)/place_timing.log

$(FB_FLOW)/fb_gather_placed.png: $(FB_FLOW)/fb_gather_placed.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1000 \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_512).lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/common/picture.tcl > $(FB_FLOW)/picture.log 2>&1 \
	  || { tail -20 $(FB_FLOW)/picture.log; exit 1; }
	@echo "Picture: $@"

# Global route of the placed partition, with its congestion map
# The route is written even where gcell edges overflow, so that the map can be
# read; the target then fails on any overflow.
FB_GROUTE = $(FB_FLOW)/groute

groute-fb_gather: place-fb_gather
	$(MAKE) --no-print-directory $(FB_GROUTE)/fb_gather_groute.odb $(FB_GROUTE)/congestion.png
	grep -E "^Macro pins without access|^Global route (overflow|setup)" $(FB_GROUTE)/groute.log
	grep -q "^Global route overflow: 0 tracks" $(FB_GROUTE)/groute.log

$(FB_GROUTE)/fb_gather_groute.odb: $(FB_RESULTS)/3_place.odb flow/fb_gather/global_route.tcl flow/common/fastroute.tcl
	mkdir -p $(FB_GROUTE)
	$(call pnr-script,flow/fb_gather/global_route.tcl,$(FB_GROUTE)/groute.log,\
	  NUM_CORES=$(NUM_CORES) ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(FB_RESULTS))/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(FB_CORNER_LIBS_slow)" \
	  FASTROUTE_TCL=$(abspath flow/common/fastroute.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  PIN_ACCESS_FILE=$(abspath $(FB_GROUTE))/macro_pin_access.rpt CONGESTION_FILE=$(abspath $(FB_GROUTE))/congestion.rpt \
	  OUTLINE_FILE=$(abspath $(FB_GROUTE))/outline.txt TIMING_FILE=$(abspath $(FB_GROUTE))/groute_timing_slow.rpt \
	  OUTPUT_ODB=$(abspath $@) OUTPUT_DEF=$(abspath $(FB_GROUTE))/fb_gather_groute.def)
	cat $(FB_GROUTE)/macro_pin_access.rpt

$(FB_GROUTE)/congestion.png: $(FB_GROUTE)/fb_gather_groute.odb flow/fb_gather/congestion_map.py
	python3 flow/fb_gather/congestion_map.py $(FB_GROUTE)/congestion.rpt $(FB_GROUTE)/outline.txt $@ \
	  | tee $(FB_GROUTE)/congestion_summary.txt

# Abstract of the routed partition for the top
# Each corner's timing view is written in a session of its own, from the
# routed constraints without set_driving_cell and with the parasitics of that
# corner that the hand-off carries (the extraction recipe of flat timing).
FB_ABSTRACT = $(FB_FLOW)/abstract
FB_CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib
FB_CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_512)_fast_1p32V_m55C.lib
FB_CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_512)_typ_1p20V_25C.lib
FB_ABSTRACT_VARS = DESIGN_NAME=fb_gather PLATFORM_DIR=$(PLATFORM_DIR) \
  ODB_FILE=$(abspath $(FB_ECO_RESULTS))/6_final.odb SDC_FILE=$(abspath $(FB_ABSTRACT))/fb_gather.sdc

abstract-fb_gather: route-fb_gather
	$(MAKE) --no-print-directory $(addprefix $(FB_ABSTRACT)/fb_gather,.lef _slow.lib _fast.lib _typ.lib)
	@ls -l $(FB_ABSTRACT)

$(FB_ABSTRACT)/fb_gather.sdc: $(FB_ECO_RESULTS)/6_final.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

FB_MODEL_BUDGETS = flow/fb_gather/model_budgets.py constraints/fb_gather/budgets.toml

# Carry the output load budgets into a model
define model-budgets
	python3 flow/fb_gather/model_budgets.py constraints/fb_gather/budgets.toml $(1).model $(1) | tee -a $(2)
	rm $(1).model
endef

$(FB_ABSTRACT)/fb_gather_slow.lib $(FB_ABSTRACT)/fb_gather.lef &: $(FB_ECO_RESULTS)/6_final.odb $(FB_ABSTRACT)/fb_gather.sdc flow/common/abstract.tcl \
    $(FB_MODEL_BUDGETS) $(FB_FLOW)/final_slow.spef
	$(call pnr-script,flow/common/abstract.tcl,$(FB_ABSTRACT)/slow.log,\
	  $(FB_ABSTRACT_VARS) SPEF_FILE=$(abspath $(FB_FLOW))/final_slow.spef CORNER=slow LIB_FILES="$(FB_CORNER_LIBS_slow)" LIB_OUT=$(abspath $(FB_ABSTRACT))/fb_gather_slow.lib.model \
	  LEF_OUT=$(abspath $(FB_ABSTRACT))/fb_gather.lef ABSTRACT_PIN_LAYER=Metal4 \
	  ABSTRACT_CLOSED_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5")
	$(call model-budgets,$(FB_ABSTRACT)/fb_gather_slow.lib,$(FB_ABSTRACT)/slow.log)

$(FB_ABSTRACT)/fb_gather_%.lib: $(FB_ECO_RESULTS)/6_final.odb $(FB_ABSTRACT)/fb_gather.sdc flow/common/abstract.tcl $(FB_MODEL_BUDGETS) \
    $(FB_FLOW)/final_%.spef
	$(call pnr-script,flow/common/abstract.tcl,$(FB_ABSTRACT)/$*.log,\
	  $(FB_ABSTRACT_VARS) SPEF_FILE=$(abspath $(FB_FLOW))/final_$*.spef CORNER=$* LIB_FILES="$(FB_CORNER_LIBS_$*)" LIB_OUT=$(abspath $@).model)
	$(call model-budgets,$@,$(FB_ABSTRACT)/$*.log)

# Clock tree, routing, fill, the timing ECO and GDS
# final.def and final.gds are the patched layout that sign-off and the top
# read.
.PHONY: route-fb_gather
route-fb_gather: fb_gather-inputs
	@echo "Routing fb_gather in $(FB_FLOW)"
	$(FB_ORFS) finish
	$(MAKE) --no-print-directory $(FB_ECO_RESULTS)/6_final.gds
	cmp -s $(FB_ECO_RESULTS)/6_final.def $(FB_FLOW)/final.def || cp $(FB_ECO_RESULTS)/6_final.def $(FB_FLOW)/final.def
	cmp -s $(FB_ECO_RESULTS)/6_final.gds $(FB_FLOW)/final.gds || cp $(FB_ECO_RESULTS)/6_final.gds $(FB_FLOW)/final.gds
	cmp -s $(FB_ECO_RESULTS)/6_final.v $(FB_FLOW)/final.v || cp $(FB_ECO_RESULTS)/6_final.v $(FB_FLOW)/final.v
	@echo "Routed layout in $(FB_FLOW)/final.def and final.gds"

# Setup margin of the partition's ECO
# Sign-off's slow corner takes about 12% more capacitance than nominal
# extraction. Flat timing with each level's parasitics scaled so missed by
# 0.048 ns inside the partitions when their ECO kept 0.15 ns, so the
# partition keeps the top's margin.
FB_ECO_SETUP_MARGIN ?= 0.25
$(FB_ECO_RESULTS)/6_final.odb: ECO_SETUP_MARGIN = $(FB_ECO_SETUP_MARGIN)

$(FB_ECO_RESULTS)/6_final.odb: $(FB_RESULTS)/6_final.odb flow/common/eco.tcl flow/eco.mk flow/common/write_spef.tcl
	$(call eco-run,$(FB_RESULTS),$(FB_ECO_RESULTS),$(FB_CORNER_LIBS_slow),$(FB_CORNER_LIBS_fast),$(TIMING_LEFS_fb_gather))

$(FB_ECO_RESULTS)/6_final.gds: $(FB_ECO_RESULTS)/6_final.odb
	mkdir -p $(FB_FLOW)/logs/$(PLATFORM)/fb_gather/eco $(FB_FLOW)/objects/$(PLATFORM)/fb_gather/eco
	$(FB_ORFS) FLOW_VARIANT=eco do-gds

$(FB_ECO_RESULTS)/6_final.sdc $(FB_ECO_RESULTS)/6_final.def $(FB_ECO_RESULTS)/6_final.v: $(FB_ECO_RESULTS)/6_final.odb

# Picture of the routed partition
$(FB_FLOW)/final.png: $(FB_FLOW)/final.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1000 \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_512).lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/common/picture.tcl > $(FB_FLOW)/final_picture.log 2>&1 \
	  || { tail -20 $(FB_FLOW)/final_picture.log; exit 1; }
