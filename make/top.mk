# Top clock tree, routing and views

.PHONY: cts-top route-top final-top top-handoff picture-top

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

# Hand-off views of the routed top, one corner a session
# The constraints are copied without the input driving cell, which the timing
# model would otherwise count into every arc from a port.
top-handoff: final-top
	sed '/^set_driving_cell/d' constraints/hxe_top_func.sdc > $(TOP_RESULTS)/hxe_top_views.sdc
	for corner in slow fast typ; do \
	  VIEW_RESULTS=$(TOP_RESULTS) VIEW_CORNER=$$corner VIEW_SDC=$(TOP_RESULTS)/hxe_top_views.sdc \
	  $(OPENROAD_RUN) -threads $(NUM_CORES) flow/hxe_top/write_views.tcl || exit 1; \
	done
	ls -l $(addprefix $(TOP_RESULTS)/,hxe_top.lef hxe_top_slow.lib hxe_top_fast.lib hxe_top_typ.lib \
	  6_final.v 6_final.spef 6_final.gds)

# Layout picture of the routed top
# The picture script reads every LEF in its platform's lef folder, so it gets
# a folder of links to the kit's LEFs and the lane's abstract.
TOP_PICTURE_LEFS = $(BUILD)/pictures/hxe_top_lefs
picture-top:
	rm -rf $(TOP_PICTURE_LEFS) && mkdir -p $(TOP_PICTURE_LEFS)/lef
	ln -s $(PLATFORM_DIR)/lef/*.lef $(LANE_VIEWS)/hxe_lane.lef $(TOP_PICTURE_LEFS)/lef/
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_DEF=$(BUILD)/pictures/hxe_top_routed.def \
	  $(OPENROAD_RUN) -threads 1 scripts/write_def.tcl
	PICTURE_PLATFORM=$(TOP_PICTURE_LEFS) klayout -zz -rd layout_def=$(BUILD)/pictures/hxe_top_routed.def \
	  -rd png=runs/hxe_top_routed.png -r scripts/layout_picture.py
