export DESIGN_NAME = lmap_part
export PLATFORM = ihp-sg13g2

export LMAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LMAP_FLOW = $(LMAP_ROOT)/flow
export LMAP_BUILD ?= $(LMAP_ROOT)/build/lmap_part

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(LMAP_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(LMAP_ROOT)/rtl/part/*.sv))
export SDC_FILE ?= $(LMAP_ROOT)/constraints/lmap_part/flow.sdc

# the flow unsets SDC_FILE before the tree is built, so the hook reads this copy
export LMAP_SDC_FILE = $(SDC_FILE)

# stores
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1

# floorplan
-include $(LMAP_BUILD)/floorplan.mk
export LMAP_TARGET_UTILIZATION = 52
export MAKE_TRACKS = $(LMAP_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(LMAP_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LMAP_FLOW)/common/scan_replace.tcl

# pins
export IO_CONSTRAINTS = $(LMAP_FLOW)/lmap_part/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export LMAP_PIN_EDGE = south
export LMAP_PINS_WEST = trib_* cfg_* part_id* evt_* bist_* test_mode scan_* rst_n
export LMAP_PINS_EAST = sdh_*
export LMAP_PINS_MIDDLE = clk

# stores
export MACRO_PLACEMENT_TCL = $(LMAP_FLOW)/lmap_part/macros.tcl
export LMAP_MACRO_HALO = 10 15
export MACRO_PLACE_HALO = $(LMAP_MACRO_HALO)
export LMAP_DEMAP_STORE = *u_demap_store*
export LMAP_MAP_STORE = *u_map_store*
export TAPCELL_TCL = $(LMAP_FLOW)/common/cut_rows.tcl

# power grid
export PDN_TCL = $(LMAP_FLOW)/lmap_part/pdn.tcl

# placement
export PLACE_DENSITY = 0.55

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(LMAP_FLOW)/common/scan_stitch.tcl
export LMAP_SCAN_ENABLE = scan_enable
export LMAP_SCAN_CHAINS = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}
export LMAP_SCAN_NOT_LAST = *meta*

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LMAP_FLOW)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing
# diodes at the stores' pins, a halo and a row below the stores' edge
export PRE_GLOBAL_ROUTE_TCL = $(LMAP_FLOW)/lmap_part/pre_grt.tcl
export LMAP_ANTENNA_OFFSET = 19
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
