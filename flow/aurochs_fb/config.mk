# aurochs_fb top flow settings

export DESIGN_NAME = aurochs_fb
export DESIGN_NICKNAME = aurochs_fb
export PLATFORM = ihp-sg13g2

TOP_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export COMMON_DIR := $(abspath $(TOP_DIR)../common)
export TOP_DIR := $(abspath $(TOP_DIR))

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export SDC_FILE ?= $(TOP_SDC)

# Warp grid macros and the partition abstract, with views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WARP_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WARP_SRAM).lef $(GATHER_ABSTRACT)/fb_gather.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WARP_SRAM).gds $(GATHER_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(WARP_SRAM)_slow_1p08V_125C.lib $(GATHER_ABSTRACT)/fb_gather_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(WARP_SRAM)_fast_1p32V_m55C.lib $(GATHER_ABSTRACT)/fb_gather_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(WARP_SRAM)_typ_1p20V_25C.lib $(GATHER_ABSTRACT)/fb_gather_typ.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Outline
# The die is the one derived at RTL freeze, on whole sites and rows. Across,
# two partitions of 1,609.44 um and a 20.16 um channel leave 4.8 um at each
# edge. Up, the partition rows stand on the core's south and north edges and
# leave a strip of 275.94 um between them. 3,248.64 x 2,158.38 um is 1.505:1.
export TOP_WIDTH ?= 3248.64
export TOP_HEIGHT ?= 2158.38
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 4.8 3.78 $(shell echo "$(TOP_WIDTH) - 4.8" | bc) $(shell echo "$(TOP_HEIGHT) - 3.78" | bc)

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
# Drop the synthesis buffers instead of repairing timing before placement,
# because that repair, blind to wires, chained the reset through inverters
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 4 4
export TOP_CHANNEL ?= 20
export TOP_CHANNEL_LIMIT = 30
export TOP_FRAME_PIN_SPAN ?= 1250
export TOP_WARP_GAP ?= 30
export TOP_WARP_MIDDLE_GAP ?= 80
export TOP_WARP_RAISE ?= 0
export TOP_WARP_HALO ?= 8
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 75.6
export TOP_STRAP_OFFSET = 13.6
export POST_PDN_TCL = $(TOP_DIR)/pdn_release.tcl

# Placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl
export FANOUT_TREE_PORTS = scan_en
export PLACE_DENSITY ?= 0.66
export PLACE_SETUP_MARGIN ?= 0
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree is built without timing repair, and the hook reads the constraints
# again behind it before repairing, so that port delays follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export FLOW_SDC = $(TOP_SDC)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/wire_rc.tcl
export SRAM_CLOCK_EARLY = 0.8
export SRAM_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export SRAM_TRUNK_ROOT = middle

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
