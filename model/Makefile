# ============================================================================
# Makefile
# Protocol model runs under rumur
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run names its model, the constants it changes and the text its verdict
# must contain. Runs other than the two decided ones carry the plan's rules or
# a deliberately wrong rule, so each of them must fail in the way given.

MESSAGE_RUNS := \
	messages_decided \
	messages_no_result_wait \
	messages_plan \
	messages_no_decision_1 \
	messages_no_decision_2 \
	messages_no_decision_3 \
	messages_no_decision_6 \
	messages_wrong_group \
	messages_wrong_group_writes \
	messages_wrong_superseded

PIPELINE_RUNS := \
	pipeline_decided \
	pipeline_calendar_6 \
	pipeline_no_bypass \
	pipeline_hold_until_booked \
	pipeline_first_issue_spacing \
	pipeline_no_decision_1 \
	pipeline_no_decision_2 \
	pipeline_wrong_group \
	pipeline_wrong_group_writes

RUNS := $(MESSAGE_RUNS) $(PIPELINE_RUNS)

# A run that stops at its first error explores on one thread, so the error
# found is always the one nearest the start state. Runs that must explore
# everything use more threads.
LONG_RUNS := \
	messages_decided \
	messages_no_result_wait \
	pipeline_decided \
	pipeline_calendar_6 \
	pipeline_first_issue_spacing

$(foreach r,$(MESSAGE_RUNS),$(eval $(r).model := issue_messages))
$(foreach r,$(MESSAGE_RUNS),$(eval $(r).deadlock := stuck))
$(foreach r,$(PIPELINE_RUNS),$(eval $(r).model := issue_pipeline))
$(foreach r,$(PIPELINE_RUNS),$(eval $(r).deadlock := off))
$(foreach r,$(RUNS),$(eval $(r).threads := 1))
$(foreach r,$(LONG_RUNS),$(eval $(r).threads := $(THREADS)))

messages_decided.set              :=
messages_decided.expect           := No error found
messages_no_result_wait.set       := RESULT_WAITS_FOR_WRITES=false
messages_no_result_wait.expect    := No error found
messages_plan.set                 := HOLD_DURING_REPLAY=false HOLD_WRITE_AFTER_READ=false RETURN_TIMEOUT=false QUIET_AFTER_ABORT=false
messages_plan.expect              := failing read logged without a retry
messages_no_decision_1.set        := HOLD_DURING_REPLAY=false
messages_no_decision_1.expect     := read compared against data the logical order does not place there
messages_no_decision_2.set        := HOLD_WRITE_AFTER_READ=false
messages_no_decision_2.expect     := failing read logged without a retry
messages_no_decision_3.set        := RETURN_TIMEOUT=false
messages_no_decision_3.expect     := deadlock
messages_no_decision_6.set        := QUIET_AFTER_ABORT=false
messages_no_decision_6.expect     := return with nothing outstanding
messages_wrong_group.set          := WRITE_REPLAYS_YOUNGER=false
messages_wrong_group.expect       := read compared against data the logical order does not place there
messages_wrong_group_writes.set   := WRITE_REPLAYS_YOUNGER=false ALLOW_READS=false
messages_wrong_group_writes.expect := invariant "order" failed
messages_wrong_superseded.set     := DISCARD_STALE_ATTEMPTS=false
messages_wrong_superseded.expect  := result for a burst that is not on the link

pipeline_decided.set                 :=
pipeline_decided.expect              := No error found
pipeline_calendar_6.set              := CALENDAR=6
pipeline_calendar_6.expect           := liveness property "every burst completes" violated
pipeline_no_bypass.set               := FAILURE_BYPASS=false
pipeline_no_bypass.expect            := read compared against data the logical order does not place there
pipeline_hold_until_booked.set       := HOLD_UNTIL_SLOT_PASSED=false
pipeline_hold_until_booked.expect    := read compared against data the logical order does not place there
pipeline_first_issue_spacing.set     := SPACING_AS_LAST_PLAYED=false STAMPS=16
pipeline_first_issue_spacing.expect  := liveness property "every burst completes" violated
pipeline_no_decision_1.set           := HOLD_DURING_REPLAY=false
pipeline_no_decision_1.expect        := read compared against data the logical order does not place there
pipeline_no_decision_2.set           := HOLD_WRITE_AFTER_READ=false
pipeline_no_decision_2.expect        := failing read logged without a retry
pipeline_wrong_group.set             := WRITE_REPLAYS_YOUNGER=false
pipeline_wrong_group.expect          := read compared against data the logical order does not place there
pipeline_wrong_group_writes.set      := WRITE_REPLAYS_YOUNGER=false ALLOW_READS=false
pipeline_wrong_group_writes.expect   := invariant "order" failed

constant = $(word 1,$(subst =, ,$(1)))
setting  = $(word 2,$(subst =, ,$(1)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all clean
.SECONDEXPANSION:

all: $(RUNS:%=$(BUILD)/%.verdict)
	cat $^

$(BUILD)/%.verdict: $$($$*.model).m Makefile
	mkdir -p $(BUILD)
	sed -e '' $(foreach s,$($*.set),-e 's/^\(  $(call constant,$(s)) *: \)[^;]*;/\1$(call setting,$(s));/') $< > $(BUILD)/$*.m
	test $$(wc -l < $(BUILD)/$*.m) -eq $$(wc -l < $<)
	$(foreach s,$($*.set),grep -q '^  $(call constant,$(s)) *: $(call setting,$(s));' $(BUILD)/$*.m &&) true
	rumur --deadlock-detection $($*.deadlock) --threads $($*.threads) --output $(BUILD)/$*.c $(BUILD)/$*.m
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; test $$? -ne 124
	grep -qF '$($*.expect)' $(BUILD)/$*.log
	grep -E '[1-9][0-9]* states, [0-9]+ rules fired' $(BUILD)/$*.log \
	  | sed 's/^[[:space:]]*/$*: $($*.expect): /' > $@

clean:
	rm -f $(RUNS:%=$(BUILD)/%) $(RUNS:%=$(BUILD)/%.*)
