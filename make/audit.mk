# Area audit of the top

.PHONY: area-audit-top test-area-audit arm-marker-distance test-arm-marker-distance compare-lane-gds test-compare-gds

# The netlist run counts the synthesized top by module instance, and the
# placed run adds each module's area after placement and repair. The placed
# run is left out only when no database is given and the flow has none. The
# registers that nothing reads are found in the flattened netlist, because
# the kept hierarchy leaves those whose module output the parent drops.
AUDIT_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
AUDIT_DB ?= $(wildcard $(TOP_RESULTS)/3_place.odb)
AUDIT_WORK ?= build/audit
AUDIT_TABLE ?= runs/top_area_audit_table.rst

AUDIT_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

area-audit-top:
	AUDIT_STAGE=netlist AUDIT_NETLIST=$(AUDIT_NETLIST) AUDIT_WORK=$(AUDIT_WORK) AUDIT_TABLE=$(AUDIT_TABLE) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(STA_RUN) scripts/area_audit.tcl
	$(YOSYS) -q -p "read_liberty -lib $(AUDIT_LIBERTY); read_verilog $(AUDIT_NETLIST); hierarchy -top hxe_top; \
	  setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo; write_json $(AUDIT_WORK)/flat.json"
	$(PYTHON_EXE) scripts/unloaded_registers $(AUDIT_WORK)/flat.json --liberty $(AUDIT_LIBERTY)
ifneq ($(AUDIT_DB),)
	AUDIT_STAGE=placed AUDIT_DB=$(AUDIT_DB) AUDIT_WORK=$(AUDIT_WORK) AUDIT_TABLE=$(AUDIT_TABLE) \
	  $(OPENROAD_RUN) -threads 1 scripts/area_audit.tcl
else
	@echo "Area audit: no placed database, so the table has the synthesized figures only"
endif

# Bad inputs, each expected to fail
AUDIT_BAD = $(TESTS)/area_audit

test-area-audit:
	@mkdir -p $(AUDIT_BAD)
	bash scripts/expect_failure "a netlist that does not exist" \
	  env AUDIT_STAGE=netlist AUDIT_NETLIST=tests/cases/area_audit/missing.v AUDIT_WORK=$(AUDIT_BAD) AUDIT_TABLE=$(AUDIT_BAD)/table.rst \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(STA_RUN) scripts/area_audit.tcl
	bash scripts/expect_failure "a netlist cut off inside a module" \
	  env AUDIT_STAGE=netlist AUDIT_NETLIST=tests/cases/area_audit/truncated.v AUDIT_WORK=$(AUDIT_BAD) AUDIT_TABLE=$(AUDIT_BAD)/table.rst \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(STA_RUN) scripts/area_audit.tcl
	bash scripts/expect_failure "a netlist with a cell that the kit does not hold" \
	  env AUDIT_STAGE=netlist AUDIT_NETLIST=tests/cases/area_audit/unknown_cell.v AUDIT_WORK=$(AUDIT_BAD) AUDIT_TABLE=$(AUDIT_BAD)/table.rst \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(STA_RUN) scripts/area_audit.tcl
	bash scripts/expect_failure "a placed database that does not exist" \
	  env AUDIT_STAGE=placed AUDIT_DB=tests/cases/area_audit/missing.odb AUDIT_WORK=$(AUDIT_BAD) AUDIT_TABLE=$(AUDIT_BAD)/table.rst \
	  $(OPENROAD_RUN) -threads 1 scripts/area_audit.tcl
	bash scripts/expect_failure "a placed database that is a text file" \
	  env AUDIT_STAGE=placed AUDIT_DB=tests/cases/area_audit/truncated.v AUDIT_WORK=$(AUDIT_BAD) AUDIT_TABLE=$(AUDIT_BAD)/table.rst \
	  $(OPENROAD_RUN) -threads 1 scripts/area_audit.tcl
	bash scripts/expect_failure "a flattened netlist that does not exist" \
	  $(PYTHON_EXE) scripts/unloaded_registers tests/cases/area_audit/missing.json --liberty $(AUDIT_LIBERTY)

# Edges from an arm's shadow load to the first marker of its scan, over every
# run of the top testbench, with a probe bound into the frame control
arm-marker-distance:
	$(PYTHON_EXE) scripts/arm_marker_distance --out $(AUDIT_WORK)/arm_marker

test-arm-marker-distance:
	bash scripts/expect_failure "a bench run that does not exist" \
	  $(PYTHON_EXE) scripts/arm_marker_distance --out $(TESTS)/arm_marker --plusargs +test=no_such_test

# Lane GDS against another build's, record by record with the dates left out
compare-lane-gds:
	@test -n "$(GDS_REFERENCE)" || { echo "compare-lane-gds: set GDS_REFERENCE to the other build's lane GDS"; exit 1; }
	$(PYTHON_EXE) scripts/compare_gds $(LANE_FINAL)/6_final.gds $(GDS_REFERENCE)

test-compare-gds:
	@mkdir -p $(TESTS)/gds_compare
	$(PYTHON_EXE) tests/cases/gds_compare/write_gds.py $(TESTS)/gds_compare
	$(PYTHON_EXE) scripts/compare_gds $(TESTS)/gds_compare/reference.gds $(TESTS)/gds_compare/dates.gds
	bash scripts/expect_failure "a layout with one edge moved by 5 nm" \
	  $(PYTHON_EXE) scripts/compare_gds $(TESTS)/gds_compare/reference.gds $(TESTS)/gds_compare/moved.gds
	bash scripts/expect_failure "a truncated layout" \
	  $(PYTHON_EXE) scripts/compare_gds $(TESTS)/gds_compare/reference.gds $(TESTS)/gds_compare/truncated.gds
