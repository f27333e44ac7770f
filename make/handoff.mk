# Hand-off views for chip integration

HANDOFF = build/handoff
CORNER_EXTRACTIONS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: handoff

# Views of one level: name, routed variant folder, sign-off run
# The netlist and the parasitics both come from the sign-off run, because the
# flow's netlist leaves out the antenna diodes that the extraction reaches.
handoff_views = $(1).gds=$(2)/6_final.gds $(1).lef=$(2)/$(1).lef \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(1).v=$(3)/layout/final.v \
  $(foreach pair,$(CORNER_EXTRACTIONS),$(1)_$(firstword $(subst :, ,$(pair))).spef=$(3)/parasitics/$(lastword $(subst :, ,$(pair))).spef) \
  $(1)_func.sdc=constraints/$(1)_func.sdc $(1)_shift.sdc=constraints/$(1)_shift.sdc

# Collect the views that make lane-handoff, top-handoff and both sign-off runs wrote
# Nothing is rebuilt here. A missing view stops the collection before the
# manifest is written.
handoff:
	$(PYTHON_EXE) scripts/collect_handoff --out $(HANDOFF) --design hxe_top \
	  --level hxe_top $(TOP_FINAL) $(TOP_SIGNOFF) $(call handoff_views,hxe_top,$(TOP_FINAL),$(TOP_SIGNOFF)) \
	    pin_order.txt=flow/pin_order.txt \
	  --level hxe_lane $(LANE_FINAL) $(LANE_SIGNOFF) $(call handoff_views,hxe_lane,$(LANE_FINAL),$(LANE_SIGNOFF))
