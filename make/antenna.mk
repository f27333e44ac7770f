# Strict antenna deck on the routed levels

.PHONY: antenna-lane antenna-top test-antenna

# Gates of the final layouts over the rule, each level in its own cell
antenna-lane: $(STRICT_DECK)
	$(call strict_antenna,hxe_lane,$(LANE_FINAL)/6_final.gds,$(ANTENNA)/hxe_lane_eco2.lyrdb)
	$(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA)/hxe_lane_eco2.lyrdb

antenna-top: $(STRICT_DECK)
	$(call strict_antenna,hxe_top,$(TOP_FINAL)/6_final.gds,$(ANTENNA)/hxe_top_final.lyrdb)
	$(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA)/hxe_top_final.lyrdb

# Bad inputs, each expected to fail
ANTENNA_CASES = tests/cases/antenna

test-antenna:
	$(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA_CASES)/within.lyrdb
	bash scripts/expect_failure "a gate at a cumulative ratio of 231" \
	  $(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA_CASES)/over.lyrdb
	bash scripts/expect_failure "a report without its items" \
	  $(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA_CASES)/no_items.lyrdb
	bash scripts/expect_failure "a report that does not exist" \
	  $(PYTHON_EXE) scripts/check_antenna_report $(ANTENNA_CASES)/missing.lyrdb
