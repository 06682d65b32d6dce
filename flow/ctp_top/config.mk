# Top-level layout settings

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(TOP_DIR)/../common)

export DESIGN_NAME = ctp_top
export DESIGN_NICKNAME = ctp_top
export PLATFORM = ihp-sg13g2

# Design sources
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(TOP_DIR)/../../constraints/ctp_top.func.sdc

# Partition views from the placed partition
PART_RESULTS ?= $(abspath $(TOP_DIR)/../../build/ctp_part/results/ihp-sg13g2/ctp_part/base)
export ADDITIONAL_LEFS = $(PART_RESULTS)/ctp_part.lef
export ADDITIONAL_SLOW_LIBS = $(PART_RESULTS)/ctp_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(PART_RESULTS)/ctp_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(PART_RESULTS)/ctp_part_typ.lib
export ADDITIONAL_GDS = $(PART_RESULTS)/6_final.gds

# Corners
export CORNERS = slow fast

# Outline
# The partitions fill a row across the full width, and the top's cells
# fill the spine band below it. The height was sized at the freeze (50%
# of the band) and is held.
export OUTLINE_UTILIZATION = 50
export OUTLINE_CORE_WIDTH = 5777.76
export OUTLINE_CORE_HEIGHT = 1459.08
export OUTLINE_MACRO_ROW = ctp_part
export OUTLINE_MARGIN = 10.08 11.34
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/outline.tcl

# Partitions
export PART_MASTER = ctp_part
export PART_CHANNEL = 30.24
export MACRO_HALO = 5.04
export MACRO_PLACE_HALO = 5.04 5.04
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl

# Scan insertion
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_MAX_LENGTH = 300
export SCAN_SYNC_FIRST_STAGE = *sync_meta*
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Tracks and layers
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/taps.tcl
export SUPPLY_TOP_LAYER = TopMetal2
export PDN_TM1_WIDTH = 6.00
export PDN_TM1_SPACING = 4.00
export PDN_TM1_PITCH = 72.60
export PDN_TM1_OFFSET = 53.28
export PDN_TM2_WIDTH = 15.00
export PDN_TM2_SPACING = 10.00
export PDN_TM2_PITCH = 50.00
export PDN_TM2_OFFSET = 5.00

# Pins
export PINS_WEST = cam_*
export PINS_EAST = dep_*
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
# Pin positions of release 1.1, held for every later build and the ECO
export PIN_POSITIONS = $(TOP_DIR)/pin_positions.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_gate.tcl
export PLACE_GATE = strict
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# Scan enable and reset trees
# Built after global placement and ahead of design repair, from scan_en and
# from every driver of the flops' resets. Fanout and buffer go by level
# from the leaves up, the last entry serving every level above. The leaves
# take 7 loads, one under Liberty's limit, so that a spare flop's scan
# enable can join the nearest one. Branches over 300 um get repeaters.
# The trees are dont_touch, but for the leaf nets of scan_en, which the
# spare flops join. Left open, the reset trees were strung into chains of
# up to 23 buffers by the repair against crosstalk.
export PRE_RESIZE_TCL = $(COMMON_DIR)/signal_tree.tcl
export SIGNAL_TREE_PORTS = scan_en
export SIGNAL_TREE_PINS = RESET_B
export SIGNAL_TREE_FANOUT = 7 8
export SIGNAL_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SIGNAL_TREE_ROOT = sg13g2_buf_16
export SIGNAL_TREE_REPEAT_LENGTH = 300
export SIGNAL_TREE_INVERTER = sg13g2_inv_2
export SIGNAL_TREE_OPEN_LEAVES = scan_en

# Clock tree, routing and finishing
include $(COMMON_DIR)/backend.mk

# The tck and fab_clk trees are delayed to the mean arrival of core_clk,
# because the shift mode runs all three from one clock.
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export CTS_BALANCE_REFERENCE = core_clk
export CTS_BALANCE_CLOCKS = tck fab_clk
export CTS_BALANCE_CELL = sg13g2_dlygate4sd3_1

# Setup is repaired again on the routed top, whose spine paths run long
# wires, with a little slack in hand.
export ECO_SETUP_MARGIN = 0.1

# Global routing reserve
# Global routing counts only the wire that crosses from one 7.2 um routing
# cell to the next. Each layer keeps back the share of its routed length
# whose two ends lie inside one cell (pin access, local turns and jogs),
# as scripts/route_share.py reads it on the routed top-8: Metal2 25.2%,
# Metal3 4.8%, Metal4 8.8%, Metal5 0.5%, rounded up to 0.05. The power
# grid's via stacks are blockages that the router counts on its own.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.30 Metal3 0.05 Metal4 0.10 Metal5 0.05

# Antenna diodes beside the partition pins go in ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/block_antennas.tcl
