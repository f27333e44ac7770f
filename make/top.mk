# Top clock tree, routing and views

.PHONY: cts-top route-top final-top eco-top top-handoff picture-top picture-congestion-top

# Lane views that the top is built against
LANE_VIEWS ?= $(LANE_FINAL)
export LANE_VIEWS

# Top clock tree, lanes hung early, aclk matched to clk, and repair
cts-top: place-top
	$(TOP) cts

# Top global and detailed routing, antenna diodes and fill
route-top: cts-top
	$(TOP) route

# Top final report, netlist, parasitics and GDS merged with the lanes'
final-top: route-top
	$(TOP) finish

# Closing round on the routed top, against sign-off's parasitics
# The flow repairs timing after the tree and at global route, against its
# own estimates, so this round is where the routed top is closed.
TOP_ECO1 = $(BUILD)/results/ihp-sg13g2/hxe_top/eco
# Defined ahead of the rules, since make expands a rule's target as it reads
# it: defined after, the second round's rule had an empty folder and make
# found no rule for its database in an empty build (signoff-build-6).
TOP_ECO2 = $(BUILD)/results/ihp-sg13g2/hxe_top/eco2
TOP_ECO1_MARGINS = slew 10 setup 0.1 hold 0.05 hold_setup 0.05
TOP_ECO2_MARGINS = slew 20 setup 0.1 hold 0.065 hold_setup 0.1
hxe_top_FLOW = $(TOP)
hxe_top_ECO_SLOW_LIBS = $(LANE_VIEWS)/hxe_lane_slow.lib
hxe_top_ECO_FAST_LIBS = $(LANE_VIEWS)/hxe_lane_fast.lib
# The lanes fill 95% of the core, so the bound counts the spine's rows only
# through detailed placement, which fails if the new cells find no room.
hxe_top_ECO_MAX_UTILIZATION = 100
# Only new and resized cells move, and only their nets are routed again.
hxe_top_ECO_GLOBAL_ROUTE = incremental
hxe_top_ECO_KEEP_PLACED = 1
# Each round trims the stages ahead of the clk crossing group and on aclk
# against its extracted parasitics.
hxe_top_ECO_CLOCK_TCL = $(PROJECT_DIR)/flow/hxe_top/eco_clock.tcl
# Repair on the round's own extraction leaves buffers in place, because
# removing one there crashed the resizer (top-eco-8).
hxe_top_ECO_REPAIR_AGAIN_ARGS = -skip_buffer_removal

eco-top: final-top
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

$(TOP_ECO1)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/common/eco.tcl constraints/hxe_top_func.sdc \
  flow/hxe_top/eco_clock.tcl flow/hxe_top/crossing.tcl
	$(call eco_round,hxe_top,base,eco,$(TOP_ECO1_MARGINS))

# The second round also buffers the scan ports that the stitch joined
# directly, which sign-off's electrical check requires at every port.
# It repairs hold to 0.065 ns and goes on repairing on its own extraction, up
# to three passes, until that shows 0.055 ns of hold and 0.1 ns of setup.
# With a 0.05 ns margin and a stop at zero, signoff-build-2's round kept a
# result queue path that routing had left at 0.048 ns.
TOP_ECO2_ACCEPT = setup 0.1 hold 0.055
$(TOP_ECO2)/6_final.gds: $(TOP_ECO1)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,hxe_top,$(TOP_ECO1)/6_final.gds,$(ANTENNA)/hxe_top_eco.lyrdb)
	$(call eco_round,hxe_top,eco,eco2,$(TOP_ECO2_MARGINS),ECO_BUFFER_PORTS=1 ECO_ANTENNA_REPORT=$(ANTENNA)/hxe_top_eco.lyrdb \
	  ECO_ACCEPT="$(TOP_ECO2_ACCEPT)" ECO_PASSES=3)

# The third round puts a diode at each gate that the strict antenna deck
# reports on the second round's layout, and repairs nothing that holds its
# margins. The second round's hold repair can put delay cells on nets that a
# lane drives, and those get no diode from the routing step (signoff-build-4:
# two delay cells on lane2_drain_data[109] at ratios of 261 and 226).
# The crossing trim is left out, because the second round has set it.
# The cells within 20 um of a changed cell may move with it, because the
# spine around the divider was full in signoff-build-12 and the legalizer
# put the round's buffers out of reach of the path that they were to speed up.
TOP_ECO3_MARGINS = slew 20 setup 0.1 hold 0.055 hold_setup 0.1
TOP_ECO3_ROOM = 20
$(ANTENNA)/hxe_top_eco2.lyrdb: $(TOP_ECO2)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,hxe_top,$(TOP_ECO2)/6_final.gds,$@)

$(TOP_ECO3)/6_final.gds: $(ANTENNA)/hxe_top_eco2.lyrdb
	$(call eco_round,hxe_top,eco2,eco3,$(TOP_ECO3_MARGINS),ECO_ANTENNA_REPORT=$(ANTENNA)/hxe_top_eco2.lyrdb \
	  ECO_CLOCK_TCL= ECO_ACCEPT="$(TOP_ECO2_ACCEPT)" ECO_PASSES=3 ECO_ROOM=$(TOP_ECO3_ROOM))

# The fourth round repairs setup against the kit's cell Liberty as well as
# the platform's, which sign-off reads. The chip team times the hand-off
# with the kit's revision, whose larger input capacitances cost the longest
# paths 3 to 4% of their delay. signoff-build-12's third round met +0.147 ns
# at sign-off and -0.198 ns with the kit's revision (multiplies of the
# refinement unit, 7 endpoints). The margins hold at every corner, so the
# round leaves sign-off's figures met and changes only the paths that miss
# in the kit's revision.
TOP_ECO4_MARGINS = slew 20 setup 0.1 hold 0.055 hold_setup 0.1
TOP_ECO4_ACCEPT = setup 0.0 hold 0.055
TOP_KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Its first repair leaves buffers in place too, because removing one on the
# third round's routed nets stopped the global router (GRT-0703, a route
# that does not reach the pin, on signoff-build-12's database).
$(TOP_FINAL)/6_final.gds: $(TOP_ECO3)/6_final.gds
	$(call eco_round,hxe_top,eco3,eco4,$(TOP_ECO4_MARGINS),ECO_KIT_LIB=$(TOP_KIT_LIB) \
	  ECO_REPAIR_ARGS=-skip_buffer_removal ECO_CLOCK_TCL= ECO_ACCEPT="$(TOP_ECO4_ACCEPT)" ECO_PASSES=3 \
	  ECO_ROOM=$(TOP_ECO3_ROOM))

# Hand-off views of the routed top, one corner a session
# The constraints are copied without the input driving cell, which the timing
# model would otherwise count into every arc from a port.
top-handoff: eco-top
	sed '/^set_driving_cell/d' constraints/hxe_top_func.sdc > $(TOP_FINAL)/hxe_top_views.sdc
	for corner in slow fast typ; do \
	  VIEW_RESULTS=$(TOP_FINAL) VIEW_CORNER=$$corner VIEW_SDC=$(TOP_FINAL)/hxe_top_views.sdc \
	  $(OPENROAD_RUN) -threads $(NUM_CORES) flow/hxe_top/write_views.tcl || exit 1; \
	done
	ls -l $(addprefix $(TOP_FINAL)/,hxe_top.lef hxe_top_slow.lib hxe_top_fast.lib hxe_top_typ.lib \
	  6_final.v 6_final.spef 6_final.gds)

# Layout picture of the routed top
# The picture script reads every LEF in its platform's lef folder, so it gets
# a folder of links to the kit's LEFs and the lane's abstract.
TOP_PICTURE_LEFS = $(BUILD)/pictures/hxe_top_lefs
picture-top:
	rm -rf $(TOP_PICTURE_LEFS) && mkdir -p $(TOP_PICTURE_LEFS)/lef
	ln -s $(PLATFORM_DIR)/lef/*.lef $(LANE_VIEWS)/hxe_lane.lef $(TOP_PICTURE_LEFS)/lef/
	PICTURE_DB=$(TOP_FINAL)/6_final.odb PICTURE_DEF=$(BUILD)/pictures/hxe_top_routed.def \
	  $(OPENROAD_RUN) -threads 1 scripts/write_def.tcl
	PICTURE_PLATFORM=$(TOP_PICTURE_LEFS) klayout -zz -rd layout_def=$(BUILD)/pictures/hxe_top_routed.def \
	  -rd png=runs/hxe_top_routed.png -r scripts/layout_picture.py

# Global route congestion over a top database, as a picture
# CONGESTION_DB and CONGESTION_REPORT name the database and the router's
# congestion report, and CONGESTION_PNG the picture.
CONGESTION_PNG ?= $(BUILD)/pictures/hxe_top_congestion.png
picture-congestion-top:
	rm -rf $(TOP_PICTURE_LEFS) && mkdir -p $(TOP_PICTURE_LEFS)/lef
	ln -s $(PLATFORM_DIR)/lef/*.lef $(LANE_VIEWS)/hxe_lane.lef $(TOP_PICTURE_LEFS)/lef/
	PICTURE_DB=$(CONGESTION_DB) PICTURE_DEF=$(BUILD)/pictures/hxe_top_congestion.def \
	  $(OPENROAD_RUN) -threads 1 scripts/write_def.tcl
	PICTURE_PLATFORM=$(TOP_PICTURE_LEFS) klayout -zz -rd layout_def=$(BUILD)/pictures/hxe_top_congestion.def \
	  -rd report=$(CONGESTION_REPORT) -rd png=$(CONGESTION_PNG) -r scripts/congestion_picture.py
