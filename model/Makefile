SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:
.SECONDARY:

BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300

# Neither model finishes within the time limit at its full size, so each runs as cuts that
# change its size constants. A failing run is a mutant that must give its counterexample.
passes := venue_sequence venue_time leaf_window leaf_beyond crossing
failures := venue_marks_as_written leaf_two_entry_queue leaf_read_next_bitmap crossing_three_credits

.PHONY: model clean
model: $(passes:%=$(BUILD)/%.pass) $(failures:%=$(BUILD)/%.fail)

# protocol cuts
venue_sequence_from := venue_protocol
venue_sequence_edit := -e 's/^  time_max: .*/  time_max: 0;/'

venue_time_from := venue_protocol
venue_time_edit := -e 's/^  ahead_span: .*/  ahead_span: 5;/' -e 's/^  back_span: .*/  back_span: 5;/' \
	-e '/^liveness/,$$d'

venue_marks_as_written_from := venue_protocol
venue_marks_as_written_edit := $(venue_sequence_edit) -e 's/^  mark_passes: .*/  mark_passes: false;/' \
	-e 's/^  late_reach: .*/  late_reach: 16;/' -e '/^liveness/,$$d'
venue_marks_as_written_expect := late copy of a number that was not released

# pipeline cuts
leaf_window_from := leaf_pipeline
leaf_window_edit := -e 's/^  ahead_span: .*/  ahead_span: 4;/' -e 's/^  back_span: .*/  back_span: 1;/' \
	-e '/^liveness/,$$d'

leaf_beyond_from := leaf_pipeline
leaf_beyond_edit := -e 's/^  ahead_span: .*/  ahead_span: 5;/' -e 's/^  back_span: .*/  back_span: 1;/' \
	-e 's/^  recovery_sends: .*/  recovery_sends: false;/' -e 's/^  line_b_loses: .*/  line_b_loses: false;/' \
	-e 's/^  late_holds: .*/  late_holds: false;/'

crossing_from := leaf_pipeline
crossing_edit := -e 's/^  leaf_run: .*/  leaf_run: false;/'

leaf_two_entry_queue_from := leaf_pipeline
leaf_two_entry_queue_edit := $(leaf_window_edit) -e 's/^  queue_size: .*/  queue_size: 2;/'
leaf_two_entry_queue_expect := a sustained burst loses a cycle

leaf_read_next_bitmap_from := leaf_pipeline
leaf_read_next_bitmap_edit := $(leaf_window_edit) -e 's/!claimed\[slot_of(head)\]/!valid[slot_of(head)]/'
leaf_read_next_bitmap_expect := slot read before its record is written

crossing_three_credits_from := leaf_pipeline
crossing_three_credits_edit := $(crossing_edit) -e 's/^  credit_count: .*/  credit_count: 3;/'
crossing_three_credits_expect := a sustained burst loses a cycle

$(BUILD)/%.m: $$($$*_from).m Makefile
	mkdir -p $(BUILD)
	sed $($*_edit) $< > $@

# deadlock is checked by the liveness properties, since the environment can always act
$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	echo "$*: $$(grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log | sed 's/^\s*//')"
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '$($*_expect)' $(BUILD)/$*.log
	echo "$*: fails as expected ($($*_expect))"
	touch $@

clean:
	rm -rf $(BUILD)
