export DESIGN_NAME = lmap_top
export PLATFORM = ihp-sg13g2

export LMAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LMAP_FLOW = $(LMAP_ROOT)/flow
export LMAP_BUILD ?= $(LMAP_ROOT)/build/lmap_top
export LMAP_PART_WORK ?= $(LMAP_ROOT)/build/lmap_part

PART_RESULTS = $(LMAP_PART_WORK)/results/ihp-sg13g2/lmap_part/eco

# sources; lmap_part is read from its abstract
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(LMAP_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(LMAP_ROOT)/rtl/top/*.sv))
export SDC_FILE ?= $(LMAP_ROOT)/constraints/lmap_top/flow.sdc

# the flow unsets SDC_FILE before the tree is built, so the hook reads this copy
export LMAP_SDC_FILE = $(SDC_FILE)

# partitions
export ADDITIONAL_LEFS = $(PART_RESULTS)/lmap_part.lef
export ADDITIONAL_GDS = $(PART_RESULTS)/6_final.gds
export ADDITIONAL_LIBS = $(PART_RESULTS)/lmap_part_slow.lib
export ADDITIONAL_SLOW_LIBS = $(PART_RESULTS)/lmap_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(PART_RESULTS)/lmap_part_fast.lib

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
export LMAP_STRIP_UTILIZATION = 55
export MAKE_TRACKS = $(LMAP_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(LMAP_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LMAP_FLOW)/common/scan_replace.tcl

# pins
export IO_CONSTRAINTS = $(LMAP_FLOW)/lmap_top/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
export LMAP_PINS_WEST = trib_*
export LMAP_PINS_EAST = sdh_*
export LMAP_PINS_SOUTH = axi_* tck trst_n jtag_* test_mode scan_*
export LMAP_PINS_CORNER = clk aclk rst_n aresetn

# partitions
export MACRO_PLACEMENT_TCL = $(LMAP_FLOW)/lmap_top/macros.tcl
export LMAP_MACRO_HALO = 2.4 3.78
export MACRO_PLACE_HALO = $(LMAP_MACRO_HALO)
export TAPCELL_TCL = $(LMAP_FLOW)/common/cut_rows.tcl

# power grid
export PDN_TCL = $(LMAP_FLOW)/lmap_top/pdn.tcl
export POST_PDN_TCL = $(LMAP_FLOW)/lmap_top/bridges.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(LMAP_FLOW)/lmap_top/reset_tree.tcl
export POST_RESIZE_TCL = $(LMAP_FLOW)/lmap_top/post_resize.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# scan chains: two on clk, one on aclk, one on tck
export POST_GLOBAL_PLACE_TCL = $(LMAP_FLOW)/common/scan_stitch.tcl
export LMAP_SCAN_ENABLE = scan_enable
export LMAP_SCAN_CHAINS = {clk scan_in[8] scan_out[8]} {clk scan_in[9] scan_out[9]} \
                          {aclk scan_in[10] scan_out[10]} {tck scan_in[11] scan_out[11]}
export LMAP_SCAN_NOT_LAST = *meta*

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LMAP_FLOW)/lmap_top/pre_cts.tcl
export POST_CTS_TCL = $(LMAP_FLOW)/lmap_top/post_cts.tcl
export LMAP_CLOCK_BUFFER = sg13g2_buf_16
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LMAP_FLOW)/lmap_top/pre_grt.tcl
# diodes at the partitions' pins, below the partitions' halo
export LMAP_ANTENNA_OFFSET = 8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
