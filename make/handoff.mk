# Hand-off views for chip integration

HANDOFF = build/handoff
CORNER_EXTRACTIONS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: handoff handoff-sdc check-handoff test-handoff test-handoff-views

# Views of one level: name, routed variant folder, sign-off run, constraints folder
# The netlist and the parasitics both come from the sign-off run, because the
# flow's netlist leaves out the antenna diodes that the extraction reaches.
handoff_views = $(1).gds=$(2)/6_final.gds $(1).lef=$(2)/$(1).lef \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(1).v=$(3)/layout/final.v \
  $(foreach pair,$(CORNER_EXTRACTIONS),$(1)_$(firstword $(subst :, ,$(pair))).spef=$(3)/parasitics/$(lastword $(subst :, ,$(pair))).spef) \
  $(1)_func.sdc=$(4)/$(1)_func.sdc $(1)_shift.sdc=$(4)/$(1)_shift.sdc

# Collect the views that make lane-handoff, top-handoff and both sign-off runs wrote
# Nothing is rebuilt here but the constraints. A missing view stops the
# collection before the manifest is written.
handoff: handoff-sdc
	$(PYTHON_EXE) scripts/collect_handoff --out $(HANDOFF) --design hxe_top --generated $(HANDOFF_SDC) \
	  --level hxe_top $(TOP_FINAL) $(TOP_SIGNOFF) $(call handoff_views,hxe_top,$(TOP_FINAL),$(TOP_SIGNOFF),$(HANDOFF_SDC)) \
	    pin_order.txt=flow/pin_order.txt \
	  --level hxe_lane $(LANE_FINAL) $(LANE_SIGNOFF) \
	    $(call handoff_views,hxe_lane,$(LANE_FINAL),$(LANE_SIGNOFF),$(HANDOFF_SDC))

# Write constraints that stand alone, with every port budget on a named register clock pin
# Each level's database is loaded with sign-off's slow and fast extractions
# and the cell views that sign-off reads, so that at_mean_arrival picks the
# register nearest the mean at both corners.
HANDOFF_SDC = $(HANDOFF)_sdc
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_$(2).lib)
SLOW_VIEWS = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
FAST_VIEWS = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)

handoff-sdc:
	@rm -rf $(HANDOFF_SDC)
	$(PYTHON_EXE) scripts/write_handoff_sdc --level hxe_lane --results $(LANE_FINAL) --run $(LANE_SIGNOFF) \
	  --slow-libs $(SLOW_VIEWS) --fast-libs $(FAST_VIEWS) --out $(HANDOFF_SDC)
	$(PYTHON_EXE) scripts/write_handoff_sdc --level hxe_top --results $(TOP_FINAL) --run $(TOP_SIGNOFF) \
	  --slow-libs $(SLOW_VIEWS) $(LANE_FINAL)/hxe_lane_slow.lib --fast-libs $(FAST_VIEWS) $(LANE_FINAL)/hxe_lane_fast.lib \
	  --out $(HANDOFF_SDC)

# Read the hand-off back with the kit alone, and compare its boundary timing with sign-off's
# The top's signal pins are placed on Metal2 at the pitch of its settings, and
# its supply pins are the TopMetal2 straps of its grid.
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
TOP_PIN_PITCH = $(shell sed -n 's/^export TOP_PIN_PITCH ?= *//p' flow/hxe_top/config.mk)
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff --tech-lef $(TECH_LEF) --cell-lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
  --cells $(KIT_CELLS)/lib --srams $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
  --pin-layer Metal2 --pin-pitch $(TOP_PIN_PITCH) --supply-layer TopMetal2

check-handoff:
	$(HANDOFF_CHECK) --handoff $(HANDOFF) --signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) \
	  --out $(CHECKS)/handoff --require-clean

# Bad inputs of the collection and of the read-back, each expected to fail
# These stand-ins need neither a routed build nor a sign-off run.
HANDOFF_CASES = tests/cases/handoff
HANDOFF_TESTS = $(TESTS)/handoff
PINS_CASE = PINS_DESIGN=hxe_top PINS_LAYER=Metal2 PINS_SUPPLY_LAYER=TopMetal2 PINS_PITCH=1.44 \
  PINS_TECH_LEF=$(TECH_LEF) PINS_ORDER=$(HANDOFF_CASES)/pin_order.txt

# Collect the stand-ins of one case folder into a hand-off folder
collect_case = $(PYTHON_EXE) scripts/collect_handoff --out $(2) --design hxe_top \
  --level hxe_top $(1)/hxe_top/results $(1)/hxe_top/signoff \
    $(call handoff_views,hxe_top,$(1)/hxe_top/results,$(1)/hxe_top/signoff,constraints) pin_order.txt=flow/pin_order.txt \
  --level hxe_lane $(1)/hxe_lane/results $(1)/hxe_lane/signoff \
    $(call handoff_views,hxe_lane,$(1)/hxe_lane/results,$(1)/hxe_lane/signoff,constraints)
check_case = $(HANDOFF_CHECK) --handoff $(HANDOFF_TESTS)/$(1) --out $(HANDOFF_TESTS)/$(1)_check --only $(2)

test-handoff:
	@rm -rf $(HANDOFF_TESTS) && mkdir -p $(HANDOFF_TESTS)
	for fault in none swap north layer supply_layer missing short_strap; do \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/write_pins_lef.py $(HANDOFF_TESTS)/pins_$$fault.lef --fault $$fault || exit 1; \
	done
	env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_none.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "an abstract with two pins swapped" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_swap.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "an abstract with a pin on the north edge" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_north.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "an abstract with a pin on Metal3" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_layer.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "an abstract with its supply pins on TopMetal1" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_supply_layer.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "an abstract without one pin of the order" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_missing.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	bash scripts/expect_failure "supply straps that stop short of the east edge" \
	  env $(PINS_CASE) PINS_LEF=$(HANDOFF_TESTS)/pins_short_strap.lef $(OPENROAD_RUN) -threads 1 scripts/check_handoff_pins.tcl
	for fault in none unmerged three_lanes corner_label judged; do \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/write_views.py $(HANDOFF_TESTS)/views_$$fault --fault $$fault || exit 1; \
	done
	$(call collect_case,$(HANDOFF_TESTS)/views_none,$(HANDOFF_TESTS)/good)
	$(call check_case,good,manifest gds)
	cp -r $(HANDOFF_TESTS)/views_none $(HANDOFF_TESTS)/views_no_spef
	rm $(HANDOFF_TESTS)/views_no_spef/hxe_lane/signoff/parasitics/typ_1p20V_25C.spef
	bash scripts/expect_failure "a sign-off run without the lane's typical extraction" \
	  $(call collect_case,$(HANDOFF_TESTS)/views_no_spef,$(HANDOFF_TESTS)/no_spef)
	bash scripts/expect_failure "a sign-off run that judged another top layout" \
	  $(call collect_case,$(HANDOFF_TESTS)/views_judged,$(HANDOFF_TESTS)/judged)
	cp -r $(HANDOFF_TESTS)/good $(HANDOFF_TESTS)/no_fast
	rm $(HANDOFF_TESTS)/no_fast/hxe_top/hxe_top_fast.lib
	bash scripts/expect_failure "a hand-off without the top's fast Liberty" $(call check_case,no_fast,manifest)
	cp -r $(HANDOFF_TESTS)/good $(HANDOFF_TESTS)/changed
	echo "# changed" >> $(HANDOFF_TESTS)/changed/hxe_lane/hxe_lane.lef
	bash scripts/expect_failure "a lane abstract changed after collection" $(call check_case,changed,manifest)
	$(call collect_case,$(HANDOFF_TESTS)/views_corner_label,$(HANDOFF_TESTS)/corner_label)
	bash scripts/expect_failure "a fast Liberty characterized at the slow corner" $(call check_case,corner_label,manifest)
	$(call collect_case,$(HANDOFF_TESTS)/views_unmerged,$(HANDOFF_TESTS)/unmerged)
	bash scripts/expect_failure "a top layout whose lanes hold no shapes" $(call check_case,unmerged,gds)
	$(call collect_case,$(HANDOFF_TESTS)/views_three_lanes,$(HANDOFF_TESTS)/three_lanes)
	bash scripts/expect_failure "a top layout with three lanes" $(call check_case,three_lanes,gds)

# Bad inputs made from the real hand-off, each expected to fail
# These need make handoff and the top's sign-off run, so they stay out of
# test-checks. Each case is a folder of links to the hand-off with one view
# replaced.
HANDOFF_VIEWS_TESTS = $(TESTS)/handoff_views
handoff_copy = rm -rf $(HANDOFF_VIEWS_TESTS)/$(1) && mkdir -p $(HANDOFF_VIEWS_TESTS)/$(1)/hxe_top \
  $(HANDOFF_VIEWS_TESTS)/$(1)/hxe_lane && ln -s $(abspath $(HANDOFF))/manifest.json $(HANDOFF_VIEWS_TESTS)/$(1)/ && \
  ln -s $(abspath $(HANDOFF))/hxe_top/* $(HANDOFF_VIEWS_TESTS)/$(1)/hxe_top/ && \
  ln -s $(abspath $(HANDOFF))/hxe_lane/* $(HANDOFF_VIEWS_TESTS)/$(1)/hxe_lane/ && \
  rm $(HANDOFF_VIEWS_TESTS)/$(1)/$(2)
views_case = $(HANDOFF_CHECK) --handoff $(HANDOFF_VIEWS_TESTS)/$(1) --signoff $(TOP_SIGNOFF) \
  --out $(HANDOFF_VIEWS_TESTS)/$(1)_check --only $(2)

# Copy with one level's functional constraints given a fault, and its read-back
bad_sdc = $(call handoff_copy,$(1),$(2)/$(2)_func.sdc) && $(PYTHON_EXE) $(HANDOFF_CASES)/write_bad_sdc.py \
  $(HANDOFF)/$(2)/$(2)_func.sdc $(HANDOFF_VIEWS_TESTS)/$(1)/$(2)/$(2)_func.sdc --fault $(3)
sdc_case = $(HANDOFF_CHECK) --handoff $(HANDOFF_VIEWS_TESTS)/$(1) --signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) \
  --out $(HANDOFF_VIEWS_TESTS)/$(1)_check --only sdc --levels $(2) --modes func

test-handoff-views:
	$(call handoff_copy,no_fast,hxe_top/hxe_top_fast.lib)
	bash scripts/expect_failure "a top Liberty set without the fast corner" $(call views_case,no_fast,timing)
	$(call handoff_copy,slow_as_fast,hxe_top/hxe_top_fast.lib)
	sed -e '1s/hxe_top_slow/hxe_top_fast/' -e 's/nom_temperature *: 125.0;/nom_temperature : -40.0;/' \
	  -e 's/nom_voltage *: 1.08;/nom_voltage : 1.32;/' $(HANDOFF)/hxe_top/hxe_top_slow.lib \
	  > $(HANDOFF_VIEWS_TESTS)/slow_as_fast/hxe_top/hxe_top_fast.lib
	bash scripts/expect_failure "a fast Liberty written with the slow corner's timing" \
	  $(call views_case,slow_as_fast,timing)
	$(call handoff_copy,swapped,hxe_top/hxe_top.lef)
	sed -e 's/^\(  PIN\|  END\) pix_data\[0\]$$/\1 pix_data[swap]/' -e 's/^\(  PIN\|  END\) pix_data\[1\]$$/\1 pix_data[0]/' \
	  -e 's/^\(  PIN\|  END\) pix_data\[swap\]$$/\1 pix_data[1]/' $(HANDOFF)/hxe_top/hxe_top.lef \
	  > $(HANDOFF_VIEWS_TESTS)/swapped/hxe_top/hxe_top.lef
	bash scripts/expect_failure "the top's abstract with pix_data[0] and pix_data[1] swapped" \
	  $(call views_case,swapped,pins)
	$(call handoff_copy,lane_parasitics,hxe_top/hxe_top_typ.spef)
	ln -s $(abspath $(HANDOFF))/hxe_lane/hxe_lane_typ.spef $(HANDOFF_VIEWS_TESTS)/lane_parasitics/hxe_top/hxe_top_typ.spef
	bash scripts/expect_failure "the lane's typical extraction in place of the top's" \
	  $(call views_case,lane_parasitics,netlists)
	bash scripts/expect_failure "the lane's sign-off run given for the top" \
	  $(HANDOFF_CHECK) --handoff $(HANDOFF) --signoff $(LANE_SIGNOFF) --out $(HANDOFF_VIEWS_TESTS)/lane_run_check --only timing
	$(call bad_sdc,sdc_outside,hxe_top,outside)
	bash scripts/expect_failure "top constraints that source the sign-off sdc.tcl" \
	  $(call sdc_case,sdc_outside,hxe_top)
	$(call bad_sdc,sdc_procedure,hxe_lane,procedure)
	bash scripts/expect_failure "lane constraints that ask at_mean_arrival for the reference pin" \
	  $(call sdc_case,sdc_procedure,hxe_lane)
	$(call bad_sdc,sdc_budget,hxe_top,budget)
	bash scripts/expect_failure "top constraints with the fringe input at 5.0 ns outside instead of 3.5 ns" \
	  $(call sdc_case,sdc_budget,hxe_top)
	$(call bad_sdc,sdc_inside,hxe_lane,inside)
	bash scripts/expect_failure "lane constraints that leave registered ports 0.5 ns inside instead of 2.0 ns" \
	  $(call sdc_case,sdc_inside,hxe_lane)
	rm -rf $(HANDOFF_VIEWS_TESTS)/signoff_no_inputs
	$(PYTHON_EXE) $(HANDOFF_CASES)/write_bad_signoff.py $(TOP_SIGNOFF) $(HANDOFF_VIEWS_TESTS)/signoff_no_inputs
	bash scripts/expect_failure "a top sign-off run whose tables lose every endpoint reached from an input port" \
	  $(HANDOFF_CHECK) --handoff $(HANDOFF) --signoff $(HANDOFF_VIEWS_TESTS)/signoff_no_inputs \
	  --lane-signoff $(LANE_SIGNOFF) --out $(HANDOFF_VIEWS_TESTS)/signoff_no_inputs_check --only sdc --levels hxe_top \
	  --modes func
