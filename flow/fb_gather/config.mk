# fb_gather partition flow settings

export DESIGN_NAME = fb_gather
export DESIGN_NICKNAME = fb_gather
export PLATFORM = ihp-sg13g2

PARTITION_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export COMMON_DIR := $(abspath $(PARTITION_DIR)../common)
export PARTITION_DIR := $(abspath $(PARTITION_DIR))

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FB_NETLIST)
export SDC_FILE ?= $(FB_SDC)

# Strip buffer macros, with their views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Outline
# The outline is the one derived at RTL freeze, on whole sites and rows:
# 3,353 sites of 0.48 um by 248 rows of 3.78 um. Rows start one row above the
# south edge, which carries every pin.
export FB_WIDTH ?= 1609.44
export FB_HEIGHT ?= 937.44
export DIE_AREA = 0 0 $(FB_WIDTH) $(FB_HEIGHT)
export CORE_AREA = 2.4 3.78 $(shell awk "BEGIN { print $(FB_WIDTH) - 2.4, $(FB_HEIGHT) - 3.78 }")

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(PARTITION_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export FB_MACRO_HALO ?= 4
export MACRO_PLACE_HALO = $(FB_MACRO_HALO) $(FB_MACRO_HALO)
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
# The write data, addresses and BIST nets of a band's two macros climb from
# its south end, which needs 80 um of vertical tracks.
export FB_BAND_WIDTH ?= 80
export FB_PAIR_GAP ?= 12
export FB_EAST_MARGIN ?= 6
export FB_NORTH_MARGIN ?= 4
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/sram_straps.tcl
export FB_SRAM_STRAP_EVERY ?= 4

# Placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_DIR)/detail_place.tcl
export PLACE_DENSITY ?= 0.75
# Setup margin of the repair after detailed placement
# Legalization moves the repaired cells and takes back part of the gain, so
# the repair aims past zero.
export PLACE_SETUP_MARGIN ?= 0.1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export FANOUT_TREE_PORTS = rst_n scan_en test_mode
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1
export REMOVE_ABC_BUFFERS = 1

# Clock tree
# The tree is built without timing repair, and the hook reads the constraints
# again behind it before repairing, so that port delays follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_DIR)/release_bands.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export FLOW_SDC = $(FB_SDC)
export SRAM_CLOCK_EARLY = 0.8
export SRAM_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
