# State-store models

MURPHI_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MURPHI_BUILD ?= $(abspath $(MURPHI_DIR)/../../build/murphi)
MURPHI_RUN := MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_THREADS=4 $(MURPHI_DIR)/run_model.sh
MURPHI_CYCLES := $(MURPHI_DIR)/store_cycles.m
MURPHI_MESSAGES := $(MURPHI_DIR)/store_messages.m

# Message level
murphi_messages_MODEL := $(MURPHI_MESSAGES)
murphi_messages_EXPECT := pass

murphi_messages_depth1_MODEL := $(MURPHI_MESSAGES)
murphi_messages_depth1_EXPECT := collision buffer overflow
murphi_messages_depth1_SET := DEPTH=1

murphi_messages_late_compare_MODEL := $(MURPHI_MESSAGES)
murphi_messages_late_compare_EXPECT := read returns a value older than the latest write-back
murphi_messages_late_compare_SET := HIT_AT_ADDRESS_EDGE=false

murphi_messages_early_hit_data_MODEL := $(MURPHI_MESSAGES)
murphi_messages_early_hit_data_EXPECT := drain replies out of order
murphi_messages_early_hit_data_SET := HIT_SAME_LATENCY=false

murphi_messages_no_replace_MODEL := $(MURPHI_MESSAGES)
murphi_messages_no_replace_EXPECT := retired entry is older than the latest write-back
murphi_messages_no_replace_SET := REPLACE_BUFFERED=false

murphi_messages_early_drain_MODEL := $(MURPHI_MESSAGES)
murphi_messages_early_drain_EXPECT := drain read of a pixel whose update is still in the pipeline
murphi_messages_early_drain_SET := DRAIN_WAITS_FOR_PIPELINE=false

# Cycle level, planned store at N = 16 and 20 and L = 11, 13, 15
murphi_cycles_n16_l13_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n16_l13_EXPECT := pass

murphi_cycles_n16_l11_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n16_l11_EXPECT := pass
murphi_cycles_n16_l11_SET := L=11

murphi_cycles_n16_l15_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n16_l15_EXPECT := pass
murphi_cycles_n16_l15_SET := L=15

murphi_cycles_n20_l11_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n20_l11_EXPECT := pass
murphi_cycles_n20_l11_SET := N=20 L=11

murphi_cycles_n20_l13_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n20_l13_EXPECT := pass
murphi_cycles_n20_l13_SET := N=20

murphi_cycles_n20_l15_MODEL := $(MURPHI_CYCLES)
murphi_cycles_n20_l15_EXPECT := pass
murphi_cycles_n20_l15_SET := N=20 L=15

murphi_cycles_reuse_depth1_MODEL := $(MURPHI_CYCLES)
murphi_cycles_reuse_depth1_EXPECT := pass
murphi_cycles_reuse_depth1_SET := DEPTH=1 SAME_EDGE_REUSE=true

murphi_cycles_timeout13_MODEL := $(MURPHI_CYCLES)
murphi_cycles_timeout13_EXPECT := pass
murphi_cycles_timeout13_SET := TIMEOUT=13

# Cycle level, the bounds above are reached
murphi_cycles_end_occupancy_MODEL := $(MURPHI_CYCLES)
murphi_cycles_end_occupancy_EXPECT := occupancy at the end of a cycle exceeds END_BOUND
murphi_cycles_end_occupancy_SET := END_BOUND=0

murphi_cycles_within_occupancy_MODEL := $(MURPHI_CYCLES)
murphi_cycles_within_occupancy_EXPECT := occupancy within the cycle exceeds WITHIN_BOUND
murphi_cycles_within_occupancy_SET := WITHIN_BOUND=1

murphi_cycles_depth1_MODEL := $(MURPHI_CYCLES)
murphi_cycles_depth1_EXPECT := collision buffer overflow
murphi_cycles_depth1_SET := DEPTH=1

# Cycle level, odd frame length (17 beats)
MURPHI_ODD := N=17 TRACK_AGE=false FORBID_HIT=false FORBID_REPLACE=false

murphi_cycles_odd_overflow_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_overflow_EXPECT := collision buffer overflow
murphi_cycles_odd_overflow_SET := $(MURPHI_ODD) END_BOUND=2 WITHIN_BOUND=3

murphi_cycles_odd_late_retire_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_late_retire_EXPECT := entry waits more than AGE_BOUND edges
murphi_cycles_odd_late_retire_SET := $(MURPHI_ODD) TRACK_AGE=true DEPTH=4 END_BOUND=4 WITHIN_BOUND=5

murphi_cycles_odd_hit_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_hit_EXPECT := read takes its data from the collision buffer
murphi_cycles_odd_hit_SET := $(MURPHI_ODD) FORBID_HIT=true DEPTH=8 END_BOUND=8 WITHIN_BOUND=9

murphi_cycles_odd_replace_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_replace_EXPECT := write-back replaces a buffered entry
murphi_cycles_odd_replace_SET := $(MURPHI_ODD) FORBID_REPLACE=true DEPTH=8 END_BOUND=8 WITHIN_BOUND=9

murphi_cycles_odd_peak_end_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_peak_end_EXPECT := occupancy at the end of a cycle exceeds END_BOUND
murphi_cycles_odd_peak_end_SET := $(MURPHI_ODD) BLANKING=false DEPTH=12 END_BOUND=6 WITHIN_BOUND=13

murphi_cycles_odd_peak_within_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_peak_within_EXPECT := occupancy within the cycle exceeds WITHIN_BOUND
murphi_cycles_odd_peak_within_SET := $(MURPHI_ODD) BLANKING=false DEPTH=12 END_BOUND=8 WITHIN_BOUND=7

murphi_cycles_odd_continuous_MODEL := $(MURPHI_CYCLES)
murphi_cycles_odd_continuous_EXPECT := pass
murphi_cycles_odd_continuous_SET := $(MURPHI_ODD) BLANKING=false DEPTH=12 END_BOUND=7 WITHIN_BOUND=8

# Cycle level, frame and drain rules
murphi_cycles_early_frame_MODEL := $(MURPHI_CYCLES)
murphi_cycles_early_frame_EXPECT := pixel read again before its write-back is visible
murphi_cycles_early_frame_SET := DROP_EARLY_FRAMES=false

murphi_cycles_short_timeout_MODEL := $(MURPHI_CYCLES)
murphi_cycles_short_timeout_EXPECT := pixel read again before its write-back is visible
murphi_cycles_short_timeout_SET := TIMEOUT=12

murphi_cycles_drain_overlap_MODEL := $(MURPHI_CYCLES)
murphi_cycles_drain_overlap_EXPECT := a frame after the scan writes the store before the drain has read it
murphi_cycles_drain_overlap_SET := DRAIN_BLOCKS_FROM_SCAN_END=false

# Edited models, each showing one check fail
murphi_check_retire_bank_MODEL := $(MURPHI_CYCLES)
murphi_check_retire_bank_EXPECT := read returns a value older than the latest write-back
murphi_check_retire_bank_SET := L=11 'edit:s/sram\[bank\]\[word_of/sram[1 - bank][word_of/'

murphi_check_owner_MODEL := $(MURPHI_CYCLES)
murphi_check_owner_EXPECT := read returns another pixel's word
murphi_check_owner_SET := L=11 \
  'edit:s/^      sram\[bank_of(wb_pixel)\]\[word_of(wb_pixel)\].owner/      sram[1 - bank_of(wb_pixel)][word_of(wb_pixel)].owner/'

murphi_check_port_MODEL := $(MURPHI_CYCLES)
murphi_check_port_EXPECT := two accesses to one single-port bank on one edge
murphi_check_port_SET := $(MURPHI_ODD) END_BOUND=2 WITHIN_BOUND=3 \
  'edit:s/^               | (wb_valid & bank_of(wb_pixel) = x);/;/'

murphi_check_port_even_MODEL := $(MURPHI_CYCLES)
murphi_check_port_even_EXPECT := pass
murphi_check_port_even_SET := L=11 \
  'edit:s/^               | (wb_valid & bank_of(wb_pixel) = x);/;/'

murphi_check_double_entry_MODEL := $(MURPHI_CYCLES)
murphi_check_double_entry_EXPECT := two buffer entries match one read
murphi_check_double_entry_SET := $(MURPHI_ODD) DEPTH=8 END_BOUND=8 WITHIN_BOUND=9 \
  'edit:s/^        if buffer\[i\].address = wb_pixel then/        if false then/'

murphi_check_stale_retire_MODEL := $(MURPHI_CYCLES)
murphi_check_stale_retire_EXPECT := retired entry is older than the latest write-back
murphi_check_stale_retire_SET := $(MURPHI_ODD) DEPTH=8 END_BOUND=8 WITHIN_BOUND=9 \
  'edit:s/^          buffer\[i\].fresh := true;$$/          buffer[i].fresh := false;/'

murphi_check_no_compare_MODEL := $(MURPHI_CYCLES)
murphi_check_no_compare_EXPECT := read returns a value older than the latest write-back
murphi_check_no_compare_SET := $(MURPHI_ODD) DEPTH=8 END_BOUND=8 WITHIN_BOUND=9 \
  'edit:s/^        if buffer\[i\].address = read_pixel then/        if false then/'

murphi_check_no_compare_even_MODEL := $(MURPHI_CYCLES)
murphi_check_no_compare_even_EXPECT := pass
murphi_check_no_compare_even_SET := L=11 \
  'edit:s/^        if buffer\[i\].address = read_pixel then/        if false then/'

murphi_check_shared_edge_MODEL := $(MURPHI_CYCLES)
murphi_check_shared_edge_EXPECT := pipeline read and drain read on one edge
murphi_check_shared_edge_SET := L=11 'edit:s/ & start_phase != DRAINING)/)/'

murphi_check_stuck_drain_MODEL := $(MURPHI_CYCLES)
murphi_check_stuck_drain_EXPECT := liveness property
murphi_check_stuck_drain_SET := L=11 \
  'edit:s/^  elsif start_phase = DRAINING & choice then$$/  elsif start_phase = DRAINING \& choice \& false then/'

murphi_check_reread_MODEL := $(MURPHI_MESSAGES)
murphi_check_reread_EXPECT := read data for a pixel with no read outstanding
murphi_check_reread_SET := 'edit:s/phase = SCANNING & pixel\[a\] = IDLE & /phase = SCANNING \& /'

murphi_check_drain_compare_MODEL := $(MURPHI_MESSAGES)
murphi_check_drain_compare_EXPECT := drain read returns a value older than the latest write-back
murphi_check_drain_compare_SET := \
  'edit:s/^  address_edge(DRAIN, drain_sent);$$/  address_edge(DRAIN, drain_sent);\n  flight[flights - 1].hit := false;/'

murphi_check_two_hits_MODEL := $(MURPHI_MESSAGES)
murphi_check_two_hits_EXPECT := two buffer entries match one read
murphi_check_two_hits_SET := DEPTH=4 REPLACE_BUFFERED=false \
  'edit:s/^  if REPLACE_BUFFERED & buffered(w) then$$/  if true then/'

murphi_check_no_retire_MODEL := $(MURPHI_MESSAGES)
murphi_check_no_retire_EXPECT := liveness property
murphi_check_no_retire_SET := 'edit:s/^  i < fill$$/  i < fill \& false/' \
  'edit:s/^    cover "entry retires while another stays" true;$$//'

murphi_check_no_drain_start_MODEL := $(MURPHI_MESSAGES)
murphi_check_no_drain_start_EXPECT := deadlock
murphi_check_no_drain_start_SET := \
  'edit:s/^  phase = ENDING & (all_idle() | !DRAIN_WAITS_FOR_PIPELINE)$$/  false/'

MURPHI_RUNS := \
  murphi_messages murphi_messages_depth1 murphi_messages_late_compare \
  murphi_messages_early_hit_data murphi_messages_no_replace murphi_messages_early_drain \
  murphi_cycles_n16_l13 murphi_cycles_n16_l11 murphi_cycles_n16_l15 \
  murphi_cycles_n20_l13 murphi_cycles_n20_l11 murphi_cycles_n20_l15 \
  murphi_cycles_reuse_depth1 murphi_cycles_timeout13 \
  murphi_cycles_end_occupancy murphi_cycles_within_occupancy murphi_cycles_depth1 \
  murphi_cycles_odd_overflow murphi_cycles_odd_late_retire murphi_cycles_odd_hit \
  murphi_cycles_odd_replace murphi_cycles_odd_peak_end murphi_cycles_odd_peak_within \
  murphi_cycles_odd_continuous \
  murphi_cycles_early_frame murphi_cycles_short_timeout murphi_cycles_drain_overlap \
  murphi_check_retire_bank murphi_check_owner murphi_check_port murphi_check_port_even \
  murphi_check_double_entry murphi_check_stale_retire \
  murphi_check_no_compare murphi_check_no_compare_even \
  murphi_check_shared_edge murphi_check_stuck_drain murphi_check_reread \
  murphi_check_drain_compare murphi_check_two_hits murphi_check_no_retire \
  murphi_check_no_drain_start
MURPHI_RESULTS := $(addprefix $(MURPHI_BUILD)/,$(addsuffix .result,$(MURPHI_RUNS)))

.PHONY: model murphi-tools

model: $(MURPHI_RESULTS)
	@cat $(MURPHI_RESULTS) | grep -E '^(pass|FAIL) '

# Install the model checker when it is missing
murphi-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@command -v cc > /dev/null

# Rerun every configuration on each call
$(MURPHI_BUILD)/%.result: murphi-tools
	@mkdir -p $(MURPHI_BUILD)
	@$(MURPHI_RUN) $* $($*_MODEL) "$($*_EXPECT)" $($*_SET) > $@.part; \
	  status=$$?; cat $@.part; mv $@.part $@; exit $$status
