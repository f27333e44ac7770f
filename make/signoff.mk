# Top floorplan, scan and clock checks, and the full sign-off build

TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_SCAN_DB ?= $(TOP_PLACED)
SKEW_VIEWS = $(or $(LANE_VIEWS),$(LANE_FINAL))

.PHONY: check-floorplan-top test-floorplan-top scan-shift-top test-scan-shift-top skew-top test-skew-top report-crossing-hold test-crossing-hold \
  signoff signoff-steps signoff-lane signoff-top

# Top floorplan, lane array, pins, grid layers and chains
check-floorplan-top:
	FP_DB=$(TOP_PLACED) FP_CONFIG=flow/hxe_top/config.mk $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl

test-floorplan-top:
	@mkdir -p $(TESTS)
	for fault in channel pin order die aspect; do \
	  GOOD_DATABASE=$(TOP_PLACED) BAD_DATABASE=$(TESTS)/bad_top_$$fault.odb FAULT=$$fault \
	  $(OPENROAD_RUN) -threads 1 tests/cases/floorplan_check/bad_top.tcl || exit 1; \
	done
	bash scripts/expect_failure "a north-west lane moved up to leave a 60 um channel" \
	  env FP_DB=$(TESTS)/bad_top_channel.odb FP_CONFIG=flow/hxe_top/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "a result pin moved to the north edge" \
	  env FP_DB=$(TESTS)/bad_top_pin.odb FP_CONFIG=flow/hxe_top/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "two pixel pins swapped against the pin order" \
	  env FP_DB=$(TESTS)/bad_top_order.odb FP_CONFIG=flow/hxe_top/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "a die 3.78 um taller than the footprint" \
	  env FP_DB=$(TESTS)/bad_top_die.odb FP_CONFIG=flow/hxe_top/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "a core one site wider, above 1.33:1" \
	  env FP_DB=$(TESTS)/bad_top_aspect.odb FP_CONFIG=flow/hxe_top/config.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl
	bash scripts/expect_failure "settings with the aclk chain first and two lane chains swapped" \
	  env FP_DB=$(TOP_PLACED) FP_CONFIG=tests/cases/floorplan_check/top_wrong_chains.mk \
	  $(OPENROAD_RUN) -threads 1 scripts/check_floorplan.tcl

# Scan shift through every top chain, with the routed lane's netlist in each lane
scan-shift-top:
	$(PYTHON_EXE) scripts/scan_shift_check $(TOP_SCAN_DB) $(LANE_FINAL)/6_final.v --settings flow/hxe_top/config.mk \
	  --out build/scan_shift/top --threads 4

test-scan-shift-top:
	@mkdir -p $(TESTS)
	GOOD_DATABASE=$(TOP_SCAN_DB) BAD_DATABASE=$(TESTS)/scan_sync_last.odb \
	  $(OPENROAD_RUN) -threads 1 tests/cases/scan_shift_sync_last.tcl
	bash scripts/expect_failure "a top whose aclk chain ends on its reset synchronizer's first stage" \
	  $(PYTHON_EXE) scripts/scan_shift_check $(TESTS)/scan_sync_last.odb $(LANE_FINAL)/6_final.v \
	  --settings flow/hxe_top/config.mk --out build/scan_shift/bad/top_sync_last --threads 4

# Clock insertion of both trees and skew across every aclk and clk crossing,
# one corner a session, both corners even when the first fails
# Each corner is timed on sign-off's extraction for it, maximum RC at slow and
# minimum RC at fast.
SKEW_SPEF_slow = $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SKEW_SPEF_fast = $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

skew-top:
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef=$(SKEW_SPEF_slow); else spef=$(SKEW_SPEF_fast); fi; \
	  SKEW_DB=$(TOP_FINAL)/6_final.odb SKEW_SPEF=$$spef SKEW_CORNER=$$corner \
	  SKEW_SDC=constraints/hxe_top_func.sdc SKEW_CROSSING=aclk SKEW_BLOCK_LIBS=$(SKEW_VIEWS)/hxe_lane_$$corner.lib \
	  $(OPENROAD_RUN) -threads 1 scripts/report_skew.tcl || status=1; \
	done; \
	exit $$status

# Hold buffers on the crossing paths, at fast on sign-off's extraction
# A report, outside make signoff: the skew script compares late arrivals at
# both ends, while a crossing's hold check takes the launch clock early and
# the capture clock late (5% derate each way) with no common path to credit,
# because aclk and clk enter at ports of their own.
report-crossing-hold:
	HOLD_DB=$(TOP_FINAL)/6_final.odb HOLD_SPEF=$(SKEW_SPEF_fast) HOLD_CORNER=fast \
	  HOLD_SDC=constraints/hxe_top_func.sdc HOLD_BLOCK_LIB=$(SKEW_VIEWS)/hxe_lane_fast.lib \
	  $(OPENROAD_RUN) -threads 1 scripts/report_crossing_hold.tcl

test-crossing-hold:
	bash scripts/expect_failure "a crossing hold report without its extraction" \
	  env HOLD_DB=$(TOP_FINAL)/6_final.odb HOLD_SPEF=build/no_such.spef HOLD_CORNER=fast \
	  HOLD_SDC=constraints/hxe_top_func.sdc HOLD_BLOCK_LIB=$(SKEW_VIEWS)/hxe_lane_fast.lib \
	  $(OPENROAD_RUN) -threads 1 scripts/report_crossing_hold.tcl

test-skew-top:
	bash scripts/expect_failure "a top database without built clock trees" \
	  env SKEW_DB=$(TOP_PLACED) SKEW_CORNER=slow SKEW_SDC=constraints/hxe_top_func.sdc SKEW_CROSSING=aclk \
	  SKEW_BLOCK_LIBS=$(SKEW_VIEWS)/hxe_lane_slow.lib $(OPENROAD_RUN) -threads 1 scripts/report_skew.tcl

# Sign-off runs of each level
SIGNOFF_JOBS ?= 4

signoff-lane:
	signoff run signoff/hxe_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/hxe_lane

signoff-top:
	signoff run signoff/hxe_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/hxe_top

# Full sign-off build
# Run it in a clean checkout. In a working tree make rebuilds only what is out
# of date. Every step runs even after an earlier one failed, so that one run
# shows all that is still open, and the target fails if any step did.
# After the lane's hand-off views two streams run side by side: the lane's
# checks at 4 threads and the top's build at 11. The lane is built at 8
# threads and the top at 11, as in the step-by-step runs, because detailed
# routing gives the same result only at the same thread count.
SIGNOFF_LOGS = build/signoff_build
LANE_CORES ?= 8
TOP_CORES ?= 11
SIGNOFF_LANE_STEPS = kit lane-handoff
SIGNOFF_LANE_CHECKS = skew-lane signoff-lane scan-shift-lane check-floorplan four-state antenna-lane
SIGNOFF_TOP_STEPS = cts-top route-top final-top eco-top top-handoff signoff-top \
  check-floorplan-top scan-shift-top skew-top antenna-top
SIGNOFF_LAST_STEPS = check-withdrawn flat-timing check-em check-ir-split handoff check-handoff
SIGNOFF_STEPS = $(SIGNOFF_LANE_STEPS) $(SIGNOFF_LANE_CHECKS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_LAST_STEPS)

# Settings of each step: threads, and sign-off jobs for the top's run, which
# starts after the lane's checks have ended
signoff_settings = $(if $(filter $(1),$(SIGNOFF_TOP_STEPS)),NUM_CORES=$(TOP_CORES) SIGNOFF_JOBS=8,\
  $(if $(filter $(1),$(SIGNOFF_LANE_STEPS)),NUM_CORES=$(LANE_CORES),NUM_CORES=4))

# A dry run (make -n signoff) still walks the steps, since each is a make of
# its own, and prints their commands into the step logs.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))), (dry run),)

# Run one step in a make of its own, log it and keep its outcome
$(SIGNOFF_LOGS)/%.done:
	@echo "== signoff build: $* started"; \
	started=$$(date +%s); \
	rm -f $(SIGNOFF_LOGS)/$*.status; \
	{ $(MAKE) --no-print-directory -j1 $* $(call signoff_settings,$*); echo $$? > $(SIGNOFF_LOGS)/$*.status; } \
	  > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	if [ "$$(cat $(SIGNOFF_LOGS)/$*.status 2>/dev/null)" = 0 ]; then outcome=$(if $(DRY_RUN),dry,pass); else outcome=FAIL; fi; \
	elapsed=$$(( $$(date +%s) - started )); \
	printf '%-20s %-5s %4d min %02d s  %s\n' $* $$outcome $$((elapsed / 60)) $$((elapsed % 60)) \
	  $(SIGNOFF_LOGS)/$*.log > $(SIGNOFF_LOGS)/$*.line; \
	echo "== signoff build: $* $$outcome"; \
	touch $@

# Order of the steps: each stream in sequence, the last steps after both
signoff_after = $(eval $(SIGNOFF_LOGS)/$(2).done: $(SIGNOFF_LOGS)/$(1).done)
signoff_chain = $(if $(word 2,$(1)),$(call signoff_after,$(word 1,$(1)),$(word 2,$(1)))$(call signoff_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call signoff_chain,$(SIGNOFF_LANE_STEPS) $(SIGNOFF_LANE_CHECKS))
$(call signoff_chain,lane-handoff $(SIGNOFF_TOP_STEPS) $(SIGNOFF_LAST_STEPS))
$(call signoff_after,$(lastword $(SIGNOFF_LANE_CHECKS)),$(firstword $(SIGNOFF_LAST_STEPS)))

# The top's sign-off judges each lane by the lane's own run, so it waits for
# it. Started while that run was still going, it checked the lanes' layout as
# its own and failed drc, lvs, levels and record (signoff-build-5).
$(call signoff_after,signoff-lane,signoff-top)

signoff-steps: $(SIGNOFF_LOGS)/$(lastword $(SIGNOFF_LAST_STEPS)).done $(SIGNOFF_LOGS)/$(lastword $(SIGNOFF_LANE_CHECKS)).done

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.done $(SIGNOFF_LOGS)/*.line $(SIGNOFF_LOGS)/*.status; \
	$(MAKE) --no-print-directory -j2 signoff-steps; \
	for step in $(SIGNOFF_STEPS); do \
	  cat $(SIGNOFF_LOGS)/$$step.line 2>/dev/null || printf '%-20s %-5s\n' $$step FAIL; \
	done > $(SIGNOFF_LOGS)/steps.txt; \
	echo "Sign-off build steps$(DRY_RUN):"; \
	cat $(SIGNOFF_LOGS)/steps.txt; \
	failed=$$(grep -c ' FAIL' $(SIGNOFF_LOGS)/steps.txt); \
	if [ "$$failed" -gt 0 ]; then echo "SIGNOFF BUILD FAIL$(DRY_RUN): $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi; \
	echo "SIGNOFF BUILD PASS$(DRY_RUN): $(words $(SIGNOFF_STEPS)) steps"
