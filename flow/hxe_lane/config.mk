# Lane flow settings

export DESIGN_NAME = hxe_lane
export DESIGN_NICKNAME = hxe_lane
export PLATFORM = ihp-sg13g2

export PROJECT_DIR
FLOW_DIR = $(PROJECT_DIR)/flow
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) $(FLOW_DIR)/design_files.py $(PROJECT_DIR)/designs/hxe_lane.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/hxe_lane_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Memory views, both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC maps against the slow corner with its area script, whose netlists come
# out faster on this kit than the speed script's. The buffers it adds are
# removed again at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export POST_SYNTH_TCL = $(FLOW_DIR)/common/free_test_pins.tcl

# Floorplan
# The outline is derived from the netlist at LANE_UTILIZATION and
# LANE_ASPECT (width over height), unless LANE_CORE is given as "width height".
export LANE_UTILIZATION ?= 52
export LANE_ASPECT ?= 1.2
export LANE_CORE ?=
export LANE_MARGIN ?= 10.08 11.34
export LANE_CHANNEL_MIN ?= 150
export LANE_MACRO_GAP ?= 3.78
export LANE_MACROS ?= *g_bank?0?.u_low/* *g_bank?0?.u_high/* *g_bank?1?.u_low/* *g_bank?1?.u_high/*
export LANE_HALO_PINS ?= 10
export LANE_HALO_SIDE ?= 20
export LANE_BAND_ROWS ?= 4
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hxe_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hxe_lane/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hxe_lane/registers.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/hxe_lane/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hxe_lane/rows.tcl
export PDN_TCL = $(FLOW_DIR)/hxe_lane/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/hxe_lane/fastroute.tcl

# Scan
export SCAN_CHAINS_BY_CLOCK = clk 2
export SCAN_NOT_LAST ?=

# Placement
# Timing-driven global placement stays off, the setting under which scan
# insertion is known to work on this kit; timing is repaired after the tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/connect_supplies.tcl

# Clock tree
# The memories' clock pins are left off the tree and hung on an early tap
# after it, so that the memories are clocked ahead of the registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/hxe_lane/memory_clock_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hxe_lane/clock_tree.tcl
# Sign-off extracts the slow corner at maximum RC, which cost long paths
# about 0.4 ns and long nets about 10% of their slew against the flow's
# estimate in lane-route-1, so repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# Fill is plain fill cells, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
