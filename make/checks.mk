# Flat timing, electromigration and IR drop checks

# Sign-off runs read by the checks
# The checks take the netlist, database, parasitics, currents and report of a
# sign-off run, not the flow's results. The flow's netlist leaves out the
# antenna diodes through which some extracted nets reach their loads, and its
# one parasitics file has no slow or fast extraction. A run with --only
# parasitics is enough for flat timing.
LANE_SIGNOFF ?= build/signoff/hxe_lane
TOP_SIGNOFF ?= build/signoff/hxe_top
LANE_COPIES = u_lane0 u_lane1 u_lane2 u_lane3
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECKS = build/checks
STA_RUN = sta -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-lane check-em check-em-lane check-ir-split test-flat-timing test-em test-ir-split

# Flat timing of the top with its four lane copies, and of the lane alone
flat-timing:
	bash scripts/flat_timing hxe_top $(CHECKS)/flat_timing/hxe_top $(TOP_SIGNOFF) $(LANE_SIGNOFF) $(LANE_COPIES)

flat-timing-lane:
	bash scripts/flat_timing hxe_lane $(CHECKS)/flat_timing/hxe_lane $(LANE_SIGNOFF)

# Supply currents of both levels against the technology LEF
check-em:
	@status=0; \
	for run in $(LANE_SIGNOFF) $(TOP_SIGNOFF); do \
	  $(PYTHON_EXE) scripts/check_em --lef $(TECH_LEF) --db $$run/layout/final.odb \
	    --current $$run/ir/VDD.current.csv $$run/ir/VSS.current.csv --out $(CHECKS)/em/$$(basename $$run) || status=1; \
	done; \
	exit $$status

check-em-lane:
	$(PYTHON_EXE) scripts/check_em --lef $(TECH_LEF) --db $(LANE_SIGNOFF)/layout/final.odb \
	  --current $(LANE_SIGNOFF)/ir/VDD.current.csv $(LANE_SIGNOFF)/ir/VSS.current.csv \
	  --out $(CHECKS)/em/$(notdir $(LANE_SIGNOFF))

# Static drop of both levels against their shares
check-ir-split:
	$(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(LANE_SIGNOFF)/report.json hxe_top=$(TOP_SIGNOFF)/report.json

# Bad inputs, each expected to fail
FLAT_CASES = tests/cases/flat_timing
FLAT_CASE = FLAT_CORNER=slow FLAT_TOP=top FLAT_SPEF=$(FLAT_CASES)/top.spef

test-flat-timing:
	@mkdir -p $(TESTS)/flat_timing
	sed 's/sg13g2_inv_1 invert/sg13g2_inv_9 invert/' $(FLAT_CASES)/block.v > $(TESTS)/flat_timing/block_unknown_cell.v
	env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/good $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "a setup uncertainty that no path meets" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top_tight.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/tight $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "constraints without derates" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top_no_derate.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/no_derate $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "a top without its block's netlist" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/no_block $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "a block with a cell that has no timing view" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc \
	  FLAT_NETLISTS="$(FLAT_CASES)/top.v $(TESTS)/flat_timing/block_unknown_cell.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/unknown_cell $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "one block copy without parasitics" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/one_copy $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "the top's parasitics read for a block copy" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(FLAT_CASES)/top.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/wrong_file $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "block parasitics for an instance that does not exist" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block2 $(FLAT_CASES)/block.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/no_instance $(STA_RUN) scripts/flat_timing.tcl
	bash scripts/expect_failure "a parasitics file that does not exist" \
	  env $(FLAT_CASE) FLAT_SDC=$(FLAT_CASES)/top.sdc FLAT_NETLISTS="$(FLAT_CASES)/top.v $(FLAT_CASES)/block.v" \
	  FLAT_BLOCK_SPEF="u_block0 $(FLAT_CASES)/block.spef u_block1 $(TESTS)/flat_timing/missing.spef" \
	  FLAT_REPORTS=$(TESTS)/flat_timing/missing $(STA_RUN) scripts/flat_timing.tcl

EM_CASES = tests/cases/em
EM_CASE = $(PYTHON_EXE) scripts/check_em --lef $(TECH_LEF) --def $(EM_CASES)/grid.def --lefs $(TECH_LEF)

test-em:
	$(EM_CASE) --current $(EM_CASES)/VDD.good.csv --out $(TESTS)/em/good
	bash scripts/expect_failure "a strap over its current limit" \
	  $(EM_CASE) --current $(EM_CASES)/VDD.wire_over.csv --out $(TESTS)/em/wire_over
	bash scripts/expect_failure "a via array over its current limit" \
	  $(EM_CASE) --current $(EM_CASES)/VDD.via_over.csv --out $(TESTS)/em/via_over
	bash scripts/expect_failure "a current file with an unreadable line" \
	  $(EM_CASE) --current $(EM_CASES)/VDD.unparsed.csv --out $(TESTS)/em/unparsed
	bash scripts/expect_failure "a segment outside every supply shape" \
	  $(EM_CASE) --current $(EM_CASES)/VDD.unmatched.csv --out $(TESTS)/em/unmatched
	bash scripts/expect_failure "currents of a net that the layout does not have" \
	  $(EM_CASE) --current $(EM_CASES)/VSS.no_net.csv --out $(TESTS)/em/no_net

IR_CASES = tests/cases/ir_split

test-ir-split:
	$(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(IR_CASES)/lane.json hxe_top=$(IR_CASES)/top.json
	bash scripts/expect_failure "a top over its 1.5% share" \
	  $(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(IR_CASES)/lane.json hxe_top=$(IR_CASES)/top_over.json
	bash scripts/expect_failure "two levels within 2% each that add up to 3.2%" \
	  $(PYTHON_EXE) scripts/check_ir_split --level-limit 2.0 \
	  --level hxe_lane=$(IR_CASES)/lane_high.json hxe_top=$(IR_CASES)/top_high.json
	bash scripts/expect_failure "a top run without the IR drop check" \
	  $(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(IR_CASES)/lane.json hxe_top=$(IR_CASES)/top_without_ir.json
	bash scripts/expect_failure "the lane's report given for the top" \
	  $(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(IR_CASES)/lane.json hxe_top=$(IR_CASES)/lane.json
	bash scripts/expect_failure "a report that does not exist" \
	  $(PYTHON_EXE) scripts/check_ir_split --level hxe_lane=$(IR_CASES)/lane.json hxe_top=$(TESTS)/ir_split/missing.json
