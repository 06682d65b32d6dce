# Partition layout settings

PART_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(PART_DIR)/../common)

export DESIGN_NAME = ctp_part
export DESIGN_NICKNAME = ctp_part
export PLATFORM = ihp-sg13g2

# Design sources
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PART_DIR)/../../constraints/ctp_part.func.sdc

# Memory macros
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_REF)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_REF)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_REF)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_REF)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_REF)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Outline
# The width holds two banks side by side with the routing gap between them.
# The height was sized at the freeze from the cell area after the scan
# swap (56%) and is held, so the outline no longer follows the netlist.
export OUTLINE_UTILIZATION = 56
export OUTLINE_CORE_WIDTH = 1401.60
export OUTLINE_CORE_HEIGHT = 1247.40
export OUTLINE_MARGIN = 10.08 11.34
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/outline.tcl

# Macros
export BANK_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
export BANK_INDEX_REGEXP = g_bank\W*(\d)
export REORDER_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export BANK_GAP = 104.16
export BAND_HEIGHT = 75.60
export REORDER_SOUTH_SPACE = 0
# Orientation that the check expects, pins toward the separation logic
export REORDER_ORIENT = MX
export MACRO_HALO = 5.04
export CAPTURE_DEPTH = 30.24
export MACRO_PLACE_HALO = 5.04 5.04
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl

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
export PDN_TCL = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL = $(PART_DIR)/pdn_vias.tcl
export PDN_M5_WIDTH = 2.20
export PDN_M5_SPACING = 1.58
export PDN_M5_PITCH = 30.24
export PDN_M5_OFFSET = 2.68
export PDN_TM1_WIDTH = 10.00
export PDN_TM1_SPACING = 4.00
export PDN_TM1_PITCH = 75.60
export PDN_TM1_OFFSET = 13.60

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(PART_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_gate.tcl
export PLACE_GATE = strict
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export REMOVE_ABC_BUFFERS = 0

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
export SIGNAL_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
export SIGNAL_TREE_ROOT = sg13g2_buf_16
export SIGNAL_TREE_REPEAT_LENGTH = 300
export SIGNAL_TREE_INVERTER = sg13g2_inv_2
export SIGNAL_TREE_OPEN_LEAVES = scan_en

# Clock tree, routing and finishing
include $(COMMON_DIR)/backend.mk

# Hold is repaired again on the routed partition's extracted wires. The
# repair after the clock tree keeps 0.1 ns in hand on estimated wires, and
# sign-off still read the write data into one bank 5.7 ps short at the fast
# corner (layout part-7 at 3643cdd).
export ECO_HOLD_MARGIN = 0.05

# Global routing reserve
# Share of each layer's routed length within one 7.2 um routing cell in
# part-3 (pin access and local turns): Metal2 53%, Metal3 26%, Metal4 5%,
# Metal5 2%, rounded up to 0.05.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.55 Metal3 0.30 Metal4 0.05 Metal5 0.05
