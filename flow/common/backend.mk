# Clock tree, routing and finishing settings of both levels

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Spare cells
# Every group holds the same mix, made for metal-only patches: a scan flop
# for a new state bit, two buffers and two inverters for fanout trees
# (Liberty allows 8 loads) and polarity, a delay cell to pad a hold path,
# the four two-input gates so that no patch needs an extra inverter, a
# multiplexer for a mode select, and an AOI21 and an OAI21 for the
# next-state term of a register with enable. The groups are seeded 130 um
# apart so that legalization can move them without leaving a flop farther
# than 150 um from a spare flop. Spares must make 2% of the level's other
# cells at the final layout, and the clock tree and the repairs added 5.4%
# (partition) and 10.7% (top) to the cells after this step in release
# 1.1, so the step plans for 15% more cells and adds groups if the reach
# alone gives too few.
export PRE_CTS_TCL = $(BACKEND_DIR)/spares.tcl
export SPARE_SHARE = 2.0
export SPARE_GROWTH = 1.15
export SPARE_REACH = 130
export SPARE_LIMIT = 150
export SPARE_CLOCK = core_clk
export SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_inv_2 sg13g2_inv_2 \
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1

# Clock tree
# Liberty's fanout limit of 8 holds on the clock nets too, so the leaf
# clusters take at most 8 sinks.
# The tree builder spends skew on data paths unless it is bounded, and the
# port registers must stay near the mean arrival, so the skew is bounded.
# Buffers up to 400 um apart gave the partition a tree of 11 to 13 levels,
# where 160 um gave 25 levels and 0.5 ns more latency.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_DIR)/cts_post.tcl
export FLOW_SDC := $(SDC_FILE)

# Timing repair
# Hold into the SRAM pins needs 0.1 ns in hand at the fast corner, because
# the extracted wires of sign-off read a little faster there.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# Global routing
# Each level sets ROUTE_LAYER_ADJUSTMENTS: global routing sees only the
# wires between its cells, so each layer keeps back the share of its
# routed length that lay within one cell of the routing grid.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/route_setup.tcl

# Antennas
# The repair runs once on the global routes with a margin, and the router
# cures what its own wires add.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/antenna.tcl
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# Electrical repair after detailed routing
export POST_DETAIL_ROUTE_TCL = $(BACKEND_DIR)/route_eco.tcl
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15
export ECO_FILL_REACH = 10

# Decap
# Decap goes in before detailed routing, where the router still sees it.
export PRE_DETAIL_ROUTE_TCL = $(BACKEND_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE = 4.0
export DECAP_SUPPLY_VOLTAGE = 1.2
export DECAP_FILL_KEEP = 2

# Filler
# Decap cells after routing break rule M1.b, so the last gaps take plain
# filler cells.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 0
