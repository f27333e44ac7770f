# Top flow settings

export DESIGN_NAME = hxe_top
export DESIGN_NICKNAME = hxe_top
export PLATFORM = ihp-sg13g2

export PROJECT_DIR
FLOW_DIR = $(PROJECT_DIR)/flow
LANE_VIEWS ?= $(WORK_HOME)/results/ihp-sg13g2/hxe_lane/eco2

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) $(FLOW_DIR)/design_files.py $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/hxe_top_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Hardened lane views and memory models, both corners
# The lane's abstract and timing models come from its own run; until they
# exist the top can only be synthesized. The memory models stand in the list
# for the lane's RTL, which the top reads for the lane's ports.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(wildcard $(LANE_VIEWS)/hxe_lane.lef)
export ADDITIONAL_GDS = $(wildcard $(LANE_VIEWS)/6_final.gds)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(wildcard $(LANE_VIEWS)/hxe_lane_slow.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(wildcard $(LANE_VIEWS)/hxe_lane_fast.lib)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(wildcard $(LANE_VIEWS)/hxe_lane_typ.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The lane is a hardened block: the top reads its RTL for the ports only.
# ABC maps against the slow corner with its area script, as for the lane.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/hxe_top/synth_arrays.tcl
export SYNTH_BLACKBOXES = hxe_lane
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export POST_SYNTH_TCL = $(FLOW_DIR)/common/free_test_pins.tcl

# Floorplan
# Release 1.0's spine was 480 um wide for about 744,000 um2 of the top's own
# cells after repair. With the four-entry result skid in place of the
# 40-entry queue the top's cells fit a 380 um spine at the same region
# density (top-place-a3); release 1.0's netlist did not route there. A
# 380 um spine rounds to a core 3,479.04 um wide, 1.33003:1, so the spine is
# one site narrower: core 3,478.56 x 2,615.76 um, 1.32985:1.
export TOP_LANE_SPINE ?= 379.68
export TOP_LANE_CHANNEL ?= 20
export TOP_MARGIN ?= 20.16 22.68
export TOP_PIN_ORDER = $(FLOW_DIR)/pin_order.txt
export TOP_PIN_PITCH ?= 1.44
# Lanes in the order south-west, north-west, south-east, north-east
export TOP_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hxe_top/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hxe_top/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hxe_top/rows.tcl
export PDN_TCL = $(FLOW_DIR)/hxe_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl

# Tie cells
# TOP_TIE_FANOUT tied pins share one tie cell, in place of the flow's own
# repair, which gives each pin its own (44,489 um2 of tie cells at release
# 1.0's 6,119 tied pins). Set it empty for the flow's repair.
export TOP_TIE_FANOUT ?= 8
ifneq ($(strip $(TOP_TIE_FANOUT)),)
export SKIP_REPAIR_TIE_FANOUT = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/hxe_top/ties.tcl
endif

# Scan
export SCAN_CHAINS_BY_CLOCK = clk 8 aclk 1
export SCAN_NOT_LAST ?= u_core_reset/* u_axi_reset/*
export SCAN_TAILS = u_lane0 0 u_lane0 1 u_lane1 0 u_lane1 1 u_lane2 0 u_lane2 1 u_lane3 0 u_lane3 1

# Placement
# The spine's logic is fenced into three bands (foot, result queue, middle)
# for global placement and legalization, and the fences are released once the
# cells are legal. The port buffers are made with the regions so that they
# join the foot. The pins are placed with the floorplan, so the stitch waits
# for the full global placement.
export TOP_REGION_DENSITY ?= 0.64
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hxe_top/regions.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.72
export POST_RESIZE_TCL = $(FLOW_DIR)/hxe_top/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hxe_top/join_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hxe_top/release_regions.tcl

# Clock tree
# The tree builder hangs the lanes early by their timing views' own tree;
# the finish script then delays the top's branches until the lanes' edge
# needs no hold padding, and delays aclk to clk at the crossing registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hxe_top/clock_tree.tcl
# Longest clock wire between buffers after the tree is built, in um
# (clock_tree.tcl). On signoff-build-9's tree, 400 um was the longest of 200
# to 800 um that left every clock pin below 0.1 ns of slew at the typical
# corner at the placement estimate; 500 um left two pins over 0.12 ns.
export TOP_CLOCK_MAX_WIRE ?= 400
# The setup margin covers the routed parasitics, because sign-off's
# extraction read long lane paths about 0.4 ns slower than the flow's
# estimate. The hold margin stays small: at 0.15 ns,
# repair after the tree added 2,367 hold buffers, most of them on scan inputs
# over the result queue, and global routing there no longer converged.
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Placement keeps the floorplan's even layer adjustment; the routing step sets
# its own and puts antenna diodes beside the lanes' pins, because the lanes'
# abstracts carry no antenna figures. Fill is plain fill cells, because the
# kit's decap cells break rule M1.b.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hxe_top/global_route.tcl
# Timing is repaired again at global route, because the refinement's
# multiplier stages read up to 0.8 ns worse there than at placement
# (top-place-a4b: -0.41 ns at global route after +0.4 ns of margin at the
# tree). Release 1.0 skipped that repair, since its buffers landed over the
# result queue and the incremental global route overflowed there; with the
# skid it ends at +0.30 ns without overflow (top-place-a7). Antennas are
# repaired only after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 1
# Antennas left after detailed routing get diodes and an incremental detailed
# route, at most twice. A closing round on the routed top could not route its
# changed nets in time, so the repair stays inside the routing step.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
