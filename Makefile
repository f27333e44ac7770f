# Height extraction engine

PROJECT_DIR := $(CURDIR)
BUILD := $(PROJECT_DIR)/build/flow
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
PYTHON_EXE ?= $(shell command -v python3)
OPENROAD ?= $(shell command -v openroad)
YOSYS ?= $(shell command -v yosys)
NUM_CORES ?= 8

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist
WITHDRAWN_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist
export WITHDRAWN_MACRO PYTHON_EXE PLATFORM_DIR

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) PYTHON_EXE=$(PYTHON_EXE)
LANE = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/hxe_lane/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/hxe_top/config.mk
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

LANE_RESULTS = $(BUILD)/results/ihp-sg13g2/hxe_lane/base
TOP_RESULTS = $(BUILD)/results/ihp-sg13g2/hxe_top/base
TOP_ECO3 = $(BUILD)/results/ihp-sg13g2/hxe_top/eco3
TOP_FINAL = $(BUILD)/results/ihp-sg13g2/hxe_top/eco4
LANE_FINAL = $(BUILD)/results/ihp-sg13g2/hxe_lane/eco2
LANE_PLACED = $(LANE_RESULTS)/3_place.odb
LANE_SDC = constraints/hxe_lane_func.sdc constraints/hxe_lane_shift.sdc
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TESTS = $(BUILD)/tests

.PHONY: help kit check-kit synth-lane synth-top cells floorplan-lane place-lane lane-views \
  cts-lane route-lane final-lane eco-lane skew-lane lane-handoff test-skew \
  floorplan-top place-top ci ci-flow check-flow check-floorplan check-withdrawn early test-checks \
  test-withdrawn test-flow-checks test-floorplan-check synth-top-netlist bench model model-tests stall-bench test-stall-bench four-state test-four-state scan-shift-lane test-scan-shift picture-lane picture-lane-routed clean-lane clean-top

help:
	@echo "kit                  platform copy in build/flow/platform, without the withdrawn macro"
	@echo "synth-lane           lane synthesis"
	@echo "synth-top            top synthesis, hxe_lane as a black box"
	@echo "cells                cell counts of both levels"
	@echo "place-lane           lane floorplan, scan, placement and repair"
	@echo "lane-views           lane abstract and timing models from its placed database"
	@echo "cts-lane             lane clock tree, with the memories on an early tap, and repair"
	@echo "route-lane           lane global and detailed routing, antenna repair and fill"
	@echo "final-lane           lane final report, netlist, parasitics and GDS"
	@echo "eco-lane             lane closing round against sign-off's parasitics, final views and GDS"
	@echo "skew-lane            lane clock insertion, skew and memory offset at slow and fast"
	@echo "lane-handoff         lane abstract and timing models from its routed database"
	@echo "floorplan-top        top outline, lane array, pins and power grid"
	@echo "place-top            top spine regions, scan chains through the lanes, placement and repair"
	@echo "ci                   sources, bench, lane flow and its checks, bad-input tests, early sign-off"
	@echo "ci-flow              lane through placement with the flow, floorplan and macro checks"
	@echo "check-withdrawn      withdrawn macro count in the kit copy and every build output"
	@echo "early                signoff --early on the placed lane and the synthesized top"
	@echo "test-checks          every project check on its bad inputs, each expected to fail"
	@echo "cts-top route-top final-top top-handoff   top clock trees, routing, GDS and views"
	@echo "check-floorplan-top scan-shift-top skew-top   top floorplan, scan shift and crossing skew checks"
	@echo "flat-timing check-em check-ir-split   flat timing, electromigration and IR split on the sign-off runs"
	@echo "signoff              every level from a clean checkout to GDS, sign-off and the project's checks"
	@echo "handoff check-handoff   hand-off views and manifest in build/handoff, and their read-back against sign-off"
	@echo "area-audit-top       top flip-flops, cells and area by module, synthesized and placed"
	@echo "arm-marker-distance  edges from an arm to its scan's first marker in every top bench run"
	@echo "stall-bench          result back-pressure bench of the top on a copy of rtl/"

# Kit
kit: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh
	bash flow/setup_platform.sh $(PLATFORM_DIR) "$(SRAMS)"

check-kit: kit
	$(PYTHON_EXE) scripts/check_withdrawn_macro $(PLATFORM_DIR)

# Synthesis
synth-lane: kit
	$(LANE) synth

synth-top: kit
	$(TOP) synth

# The top's netlist alone, which needs no lane views
synth-top-netlist: kit
	$(TOP) $(TOP_RESULTS)/1_2_yosys.v

cells:
	COUNT_NETLIST=$(LANE_RESULTS)/1_2_yosys.v COUNT_TOP=hxe_lane sta -no_init -no_splash -exit scripts/count_cells.tcl \
	  | grep -E '^hxe_'
	COUNT_NETLIST=$(TOP_RESULTS)/1_2_yosys.v COUNT_TOP=hxe_top sta -no_init -no_splash -exit scripts/count_cells.tcl \
	  | grep -E '^hxe_'

# Lane floorplan, scan and placement
floorplan-lane: synth-lane
	$(LANE) floorplan

place-lane: floorplan-lane
	$(LANE) place

# Views of the placed lane, one corner a session
# Each view's library is named after its corner, so that a session with both
# corners loaded keeps them apart. The abstract's blanket TopMetal1 obstruction
# is dropped because that layer holds only the lane's supply straps, which are
# its pins; left in, it keeps the top's grid from joining them.
lane-views: place-lane
	for corner in slow fast typ; do \
	  $(LANE) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	  sed -i "1s/^library (hxe_lane)/library (hxe_lane_$$corner)/" $(LANE_RESULTS)/hxe_lane_$$corner.lib; \
	done
	awk '/^  OBS/ {obs = 1} obs && /LAYER TopMetal1/ {skip = 1; next} skip && /RECT/ {next} {skip = 0; print}' \
	  $(LANE_RESULTS)/hxe_lane.lef > $(LANE_RESULTS)/hxe_lane.lef.open
	mv $(LANE_RESULTS)/hxe_lane.lef.open $(LANE_RESULTS)/hxe_lane.lef

# Lane clock tree, routing, fill and GDS
cts-lane: place-lane
	$(LANE) cts

route-lane: cts-lane
	$(LANE) route

final-lane: route-lane
	$(LANE) finish

# Closing rounds on the routed lane, against sign-off's parasitics
# Each round reads the previous variant's routed database and sign-off's
# extraction of it, and writes the next variant's filled database, from which
# the flow's final report and GDS steps make its final views. The second round
# keeps 0.1 ns of setup while it repairs hold, because the first, allowed to
# spend setup down to zero under estimated wires, left two input-port paths
# 0.1 ns short once routed.
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_FILL = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LANE_ECO1 = $(BUILD)/results/ihp-sg13g2/hxe_lane/eco
LANE_ECO1_MARGINS = slew 10 setup 0.05 hold 0.05 hold_setup 0.0
LANE_ECO2_MARGINS = slew 20 setup 0.1 hold 0.05 hold_setup 0.1
hxe_lane_FLOW = $(LANE)
hxe_lane_ECO_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAMS)_slow_1p08V_125C.lib
hxe_lane_ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAMS)_fast_1p32V_m55C.lib
hxe_lane_ECO_MAX_UTILIZATION = 70
hxe_lane_ECO_GLOBAL_ROUTE = incremental

# Strict antenna deck
# The kit's antenna deck credits a gate's driver even where only a higher
# metal joins it. This copy credits a diode or a driver only once the metal up
# to the layer being checked joins it, as the sign-off notes for this kit give
# it. It is made at run time under build/ from the installed kit.
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA = build/antenna
STRICT_DECK = $(ANTENNA)/strict.drc
ANTENNA_THREADS ?= $(NUM_CORES)

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@

# Run the strict deck: cell, layout, report
define strict_antenna
	mkdir -p $(dir $(3))
	klayout -b -r $(STRICT_DECK) -rd input=$(2) -rd topcell=$(1) -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS) \
	  > $(3:.lyrdb=.log) 2>&1 || { tail -n 20 $(3:.lyrdb=.log); exit 1; }
	test -s $(3)
endef

# Run one round: level, variant in, variant out, margins, other settings
define eco_round
	signoff run signoff/$(1).toml -D variant=$(2) --only parasitics -j 2 --out build/signoff/$(1)_$(2)_parasitics
	mkdir -p $(BUILD)/results/ihp-sg13g2/$(1)/$(3) $(BUILD)/logs/ihp-sg13g2/$(1)/$(3) $(BUILD)/reports/ihp-sg13g2/$(1)/$(3)
	PROJECT_DIR=$(PROJECT_DIR) ECO_IN=$(BUILD)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb \
	  ECO_OUT=$(BUILD)/results/ihp-sg13g2/$(1)/$(3)/6_1_fill.odb ECO_MARGINS="$(4)" \
	  ECO_PARASITICS=build/signoff/$(1)_$(2)_parasitics/parasitics ECO_REPORTS=$(BUILD)/reports/ihp-sg13g2/$(1)/$(3) \
	  ECO_SDC=constraints/$(1)_func.sdc ECO_FASTROUTE=flow/$(1)/fastroute.tcl \
	  ECO_SLOW_LIBS="$($(1)_ECO_SLOW_LIBS)" ECO_FAST_LIBS="$($(1)_ECO_FAST_LIBS)" ECO_MAX_UTILIZATION=$($(1)_ECO_MAX_UTILIZATION) \
	  ECO_GLOBAL_ROUTE=$($(1)_ECO_GLOBAL_ROUTE) ECO_KEEP_PLACED=$($(1)_ECO_KEEP_PLACED) ECO_CLOCK_TCL=$($(1)_ECO_CLOCK_TCL) \
	  ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_REPAIR_AGAIN_ARGS="$($(1)_ECO_REPAIR_AGAIN_ARGS)" $(5) \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" FILL_CELLS="$(ECO_FILL)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(OPENROAD_RUN) -threads $(NUM_CORES) flow/common/eco.tcl > $(BUILD)/logs/ihp-sg13g2/$(1)/$(3)/6_0_eco.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/ihp-sg13g2/$(1)/$(3)/6_0_eco.log; exit 1; }
	cp $(BUILD)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc $(BUILD)/results/ihp-sg13g2/$(1)/$(3)/6_1_fill.sdc
	cp $(BUILD)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc $(BUILD)/results/ihp-sg13g2/$(1)/$(3)/6_final.sdc
	$($(1)_FLOW) FLOW_VARIANT=$(3) do-6_report do-gds
endef

eco-lane: final-lane
	$(MAKE) --no-print-directory $(LANE_FINAL)/6_final.gds

$(LANE_ECO1)/6_final.gds: $(LANE_RESULTS)/6_final.odb flow/common/eco.tcl constraints/hxe_lane_func.sdc
	$(call eco_round,hxe_lane,base,eco,$(LANE_ECO1_MARGINS))

# The second round estimates the nets that it changes with 1.4 times the
# platform's wire capacitance, the 90th percentile of sign-off's extraction
# over the estimate on the first round's nets above 10 fF.
$(LANE_FINAL)/6_final.gds: $(LANE_ECO1)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,hxe_lane,$(LANE_ECO1)/6_final.gds,$(ANTENNA)/hxe_lane_eco.lyrdb)
	$(call eco_round,hxe_lane,eco,eco2,$(LANE_ECO2_MARGINS),ECO_WIRE_SCALE=1.4 ECO_ANTENNA_REPORT=$(ANTENNA)/hxe_lane_eco.lyrdb)

# Clock insertion, skew and memory offset of the routed lane, one corner a session
skew-lane:
	for corner in slow fast; do \
	  SKEW_DB=$(LANE_FINAL)/6_final.odb SKEW_SPEF=$(LANE_FINAL)/6_final.spef SKEW_CORNER=$$corner \
	  SKEW_SDC=constraints/hxe_lane_func.sdc $(OPENROAD_RUN) -threads 1 scripts/report_skew.tcl || exit 1; \
	done

# Hand-off views of the routed lane, one corner a session
# The constraints are copied without the input driving cell, which the timing
# model would otherwise count into every arc from a port. The views are
# written to a folder of their own and replace those beside the database only
# where their content changed, because the top is built against them and
# would otherwise be built again from synthesis on a new date alone.
LANE_VIEW_FILES = hxe_lane.lef hxe_lane_slow.lib hxe_lane_fast.lib hxe_lane_typ.lib
LANE_NEW_VIEWS = $(LANE_FINAL)/views

lane-handoff: eco-lane
	rm -rf $(LANE_NEW_VIEWS) && mkdir -p $(LANE_NEW_VIEWS)
	sed '/^set_driving_cell/d' constraints/hxe_lane_func.sdc > $(LANE_NEW_VIEWS)/hxe_lane_views.sdc
	for corner in slow fast typ; do \
	  VIEW_RESULTS=$(LANE_FINAL) VIEW_OUT=$(LANE_NEW_VIEWS) VIEW_DESIGN=hxe_lane VIEW_CORNER=$$corner \
	  VIEW_SDC=$(LANE_NEW_VIEWS)/hxe_lane_views.sdc $(OPENROAD_RUN) -threads $(NUM_CORES) flow/common/write_views.tcl || exit 1; \
	done
	awk '/^  OBS/ {obs = 1} obs && /LAYER TopMetal1/ {skip = 1; next} skip && /RECT/ {next} {skip = 0; print}' \
	  $(LANE_NEW_VIEWS)/hxe_lane.lef > $(LANE_NEW_VIEWS)/hxe_lane.lef.open
	mv $(LANE_NEW_VIEWS)/hxe_lane.lef.open $(LANE_NEW_VIEWS)/hxe_lane.lef
	for view in $(LANE_VIEW_FILES); do \
	  if cmp -s $(LANE_NEW_VIEWS)/$$view $(LANE_FINAL)/$$view; then echo "Views: $$view unchanged"; \
	  else cp $(LANE_NEW_VIEWS)/$$view $(LANE_FINAL)/$$view && echo "Views: $$view replaced"; fi; \
	done

# Top floorplan
floorplan-top: synth-top
	$(TOP) floorplan

# Top placement
place-top: floorplan-top
	$(TOP) place

include make/top.mk make/checks.mk make/signoff.mk make/antenna.mk make/handoff.mk make/audit.mk

# Continuous integration
# Sources and bench at both levels, the lane through placement with its checks,
# the checks' own bad inputs, then the early sign-off of both levels on the
# placed lane and on the top netlist synthesized against the lane's views.
ci:
	bash scripts/ci.sh

ci-flow: place-lane
	$(MAKE) --no-print-directory check-flow check-floorplan check-withdrawn

check-flow:
	$(PYTHON_EXE) scripts/check_flow --db $(LANE_PLACED) --sdc $(LANE_SDC) --lib $(SLOW_LIBS) \
	  --logs $(BUILD)/checks --threads 4

check-floorplan:
	FP_DB=$(LANE_PLACED) FP_CONFIG=flow/hxe_lane/config.mk $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl

check-withdrawn: kit
	$(PYTHON_EXE) scripts/check_withdrawn_macro $(PLATFORM_DIR) \
	  $(wildcard $(LANE_RESULTS)/1_2_yosys.v $(LANE_PLACED) $(LANE_FINAL)/hxe_lane.lef $(LANE_FINAL)/6_final.gds \
	    $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/2_floorplan.odb $(TOP_FINAL)/6_final.gds)

early:
	signoff run signoff/hxe_lane.toml --early $(LANE_PLACED)
	signoff run signoff/hxe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Project checks on bad inputs, each expected to fail
test-checks: test-withdrawn test-flow-checks test-floorplan-check test-four-state test-scan-shift test-skew test-antenna \
  test-flat-timing test-em test-ir-split test-handoff test-area-audit test-arm-marker-distance test-stall-bench \
  test-compare-gds

test-withdrawn:
	@mkdir -p $(TESTS)
	BAD_DATABASE=$(TESTS)/withdrawn.odb $(OPENROAD_RUN) -threads 1 tests/cases/withdrawn_macro/bad_database.tcl
	$(PYTHON_EXE) tests/cases/withdrawn_macro/bad_layout.py $(TESTS)/withdrawn.gds
	bash scripts/expect_failure "a netlist with one instance" \
	  $(PYTHON_EXE) scripts/check_withdrawn_macro tests/cases/withdrawn_macro/one_instance.v
	bash scripts/expect_failure "a LEF list naming the macro" \
	  $(PYTHON_EXE) scripts/check_withdrawn_macro tests/cases/withdrawn_macro/lef_list.txt
	bash scripts/expect_failure "a database with one instance" \
	  $(PYTHON_EXE) scripts/check_withdrawn_macro $(TESTS)/withdrawn.odb
	bash scripts/expect_failure "a layout with one instance" \
	  $(PYTHON_EXE) scripts/check_withdrawn_macro $(TESTS)/withdrawn.gds
	bash scripts/expect_failure "an input that cannot be read" \
	  $(PYTHON_EXE) scripts/check_withdrawn_macro tests/cases/withdrawn_macro/missing.odb

test-flow-checks:
	@mkdir -p $(TESTS)
	GOOD_DATABASE=$(LANE_PLACED) BAD_DATABASE=$(TESTS)/bad_macro.odb \
	  $(OPENROAD_RUN) -threads 1 tests/cases/flow_checks/bad_macro.tcl
	GOOD_DATABASE=$(LANE_PLACED) BAD_DATABASE=$(TESTS)/bad_supply.odb \
	  $(OPENROAD_RUN) -threads 1 tests/cases/flow_checks/bad_supply.tcl
	bash scripts/expect_failure "constraints that leave endpoints unconstrained" \
	  $(PYTHON_EXE) scripts/check_flow --db $(LANE_PLACED) --sdc tests/cases/flow_checks/unconstrained.sdc \
	  --lib $(SLOW_LIBS) --logs $(TESTS)/unconstrained
	bash scripts/expect_failure "a constraint that matches nothing" \
	  $(PYTHON_EXE) scripts/check_flow --db $(LANE_PLACED) --sdc tests/cases/flow_checks/unmatched.sdc \
	  --lib $(SLOW_LIBS) --logs $(TESTS)/unmatched
	bash scripts/expect_failure "two overlapping memories" \
	  $(PYTHON_EXE) scripts/check_flow --db $(TESTS)/bad_macro.odb --sdc constraints/hxe_lane_func.sdc \
	  --lib $(SLOW_LIBS) --logs $(TESTS)/bad_macro
	bash scripts/expect_failure "a memory with an open supply pin" \
	  $(PYTHON_EXE) scripts/check_flow --db $(TESTS)/bad_supply.odb --sdc constraints/hxe_lane_func.sdc \
	  --lib $(SLOW_LIBS) --logs $(TESTS)/bad_supply

test-floorplan-check:
	@mkdir -p $(TESTS)
	GOOD_DATABASE=$(LANE_PLACED) BAD_DATABASE=$(TESTS)/bad_floorplan.odb \
	  $(OPENROAD_RUN) -threads 1 tests/cases/floorplan_check/bad_floorplan.tcl
	bash scripts/expect_failure "a turned memory and a pin on the north edge" \
	  env FP_DB=$(TESTS)/bad_floorplan.odb FP_CONFIG=flow/hxe_lane/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "settings with TopMetal1 signals and one chain" \
	  env FP_DB=$(LANE_PLACED) FP_CONFIG=tests/cases/floorplan_check/wrong_layers.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl

test-skew:
	bash scripts/expect_failure "a database without a built clock tree" \
	  env SKEW_DB=$(LANE_PLACED) SKEW_CORNER=slow SKEW_SDC=constraints/hxe_lane_func.sdc \
	  $(OPENROAD_RUN) -threads 1 scripts/report_skew.tcl

# Hooks for the testbench and the protocol models
# Benches, model tests and the store models
bench:
	signoff run signoff/hxe_lane.toml --only lock,design,bench,mutants -j 4 --out build/signoff/bench_lane
	signoff run signoff/hxe_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/bench_top

model-tests:
	$(PYTHON_EXE) -m pytest -q model/test_model.py

model: model-tests
	$(MAKE) --no-print-directory -C model/murphi model

# Result back-pressure bench of the top, built and run outside sign-off
STALL_BUILD = build/stall_bench

stall-bench:
	$(PYTHON_EXE) scripts/stall_bench --out $(STALL_BUILD)/rtl

# The bench must fail on each faulty result path, and by its own verdict rather than a build error
test-stall-bench:
	bash scripts/expect_failure "a result skid that loses the word arriving while it is full" \
	  $(PYTHON_EXE) scripts/stall_bench --patch tests/cases/stall_skid_overflow.patch --out $(STALL_BUILD)/skid_overflow
	grep -q "^BENCH FAIL" $(STALL_BUILD)/skid_overflow/run.*.log
	bash scripts/expect_failure "a result skid that raises res_last one result early" \
	  $(PYTHON_EXE) scripts/stall_bench --patch tests/cases/stall_last_early.patch --out $(STALL_BUILD)/last_early
	grep -q "^BENCH FAIL" $(STALL_BUILD)/last_early/run.*.log

# Four-state simulation of the top after reset
four-state:
	$(PYTHON_EXE) scripts/four_state_check

test-four-state:
	@mkdir -p $(TESTS)
	bash scripts/expect_failure "a result queue count without reset" \
	  $(PYTHON_EXE) scripts/four_state_check --patch tests/cases/four_state_count_reset.patch --out $(TESTS)/four_state

# Scan shift through every chain of the placed lane
scan-shift-lane:
	$(PYTHON_EXE) scripts/scan_shift_check $(LANE_PLACED) --out build/scan_shift/lane_placed --threads 4

test-scan-shift:
	$(PYTHON_EXE) tests/cases/scan_shift_bad_netlist.py $(LANE_PLACED) build/scan_shift/bad/lane_swap.v --fault swap
	$(PYTHON_EXE) tests/cases/scan_shift_bad_netlist.py $(LANE_PLACED) build/scan_shift/bad/lane_enable.v --fault enable
	bash scripts/expect_failure "a lane netlist with two chain links swapped" \
	  $(PYTHON_EXE) scripts/scan_shift_check build/scan_shift/bad/lane_swap.v --out build/scan_shift/bad/swap --threads 4
	bash scripts/expect_failure "a lane netlist with one flop's scan enable held low" \
	  $(PYTHON_EXE) scripts/scan_shift_check build/scan_shift/bad/lane_enable.v --out build/scan_shift/bad/enable --threads 4

# Layout picture of the placed lane
picture-lane:
	PICTURE_DB=$(LANE_PLACED) PICTURE_DEF=$(BUILD)/pictures/hxe_lane_placed.def $(OPENROAD_RUN) -threads 1 scripts/write_def.tcl
	PICTURE_PLATFORM=$(PLATFORM_DIR) klayout -zz -rd layout_def=$(BUILD)/pictures/hxe_lane_placed.def \
	  -rd png=runs/hxe_lane_placed.png -r scripts/layout_picture.py

# Layout picture of the routed lane
picture-lane-routed:
	PICTURE_DB=$(LANE_FINAL)/6_final.odb PICTURE_DEF=$(BUILD)/pictures/hxe_lane_routed.def $(OPENROAD_RUN) -threads 1 scripts/write_def.tcl
	PICTURE_PLATFORM=$(PLATFORM_DIR) klayout -zz -rd layout_def=$(BUILD)/pictures/hxe_lane_routed.def \
	  -rd png=runs/hxe_lane_routed.png -r scripts/layout_picture.py

clean-lane:
	$(LANE) clean_synth clean_floorplan clean_place

clean-top:
	$(TOP) clean_synth clean_floorplan clean_place
