# Model checks of the ordering and replay protocol, run outside CI

BUILD ?= ../build/model
MODEL_THREADS ?= 2
export MODEL_THREADS
CHECK := ./check_model.sh

# Each run names its constants and its outcome: pass, or the error that must stop it.
pipeline_SET :=
pipeline_EXPECT := pass
pipeline_progress_SET := UPDATES=5 PROGRESS=1
pipeline_progress_EXPECT := pass
pipeline_broken_rule_SET := SENDER=1
pipeline_broken_rule_EXPECT := pass
pipeline_stale_decision_SET := FAULT=1
pipeline_stale_decision_EXPECT := parked update stranded
pipeline_x2_hazard_SET := FAULT=2
pipeline_x2_hazard_EXPECT := less than three cycles apart
pipeline_no_p2_forward_SET := FAULT=3
pipeline_no_p2_forward_EXPECT := A1 operand is undefined
pipeline_review_stale_SET := STREAM=1
pipeline_review_stale_EXPECT := pass
pipeline_review_stale_fault_SET := STREAM=1 FAULT=1
pipeline_review_stale_fault_EXPECT := parked update stranded
pipeline_review_llm_SET := STREAM=2
pipeline_review_llm_EXPECT := pass
pipeline_review_llm_fault_SET := STREAM=2 FAULT=2
pipeline_review_llm_fault_EXPECT := less than three cycles apart

messages_SET := EPOCHS=3
messages_EXPECT := pass
messages_five_epochs_SET := EPOCHS=5 FLITS=1
messages_five_epochs_EXPECT := pass
messages_flush_SET := EPOCHS=3 FLUSHES=1
messages_flush_EXPECT := pass
messages_reset_SET := EPOCHS=3 RESETS=1
messages_reset_EXPECT := pass
messages_broken_rule_SET := EPOCHS=3 SENDER=1
messages_broken_rule_EXPECT := pass
messages_broken_rule_no_flush_SET := EPOCHS=3 SENDER=2
messages_broken_rule_no_flush_EXPECT := never shows stuck
messages_overrun_SET := EPOCHS=3 SENDER=3 RESETS=1
messages_overrun_EXPECT := pass
messages_overrun_no_end_SET := EPOCHS=3 SENDER=3 HALT_END=0
messages_overrun_no_end_EXPECT := deadlock
messages_credit_reset_SET := EPOCHS=3 RESETS=1 FAULT=1
messages_credit_reset_EXPECT := credits are conserved
messages_drain_overlap_SET := EPOCHS=3 FAULT=2
messages_drain_overlap_EXPECT := another epoch still owns
messages_flush_mark_SET := EPOCHS=3 FLUSHES=1 FAULT=3
messages_flush_mark_EXPECT := flushed bit is wrong
messages_record_wait_SET := EPOCHS=3 FAULT=4
messages_record_wait_EXPECT := overtook the record
messages_zero_flag_SET := EPOCHS=3 FAULT=5
messages_zero_flag_EXPECT := differs from the updates applied
messages_flush_closed_SET := EPOCHS=3 FLUSHES=1 FAULT=6
messages_flush_closed_EXPECT := flushed bit is wrong
messages_overrun_counting_SET := EPOCHS=3 SENDER=3 FAULT=7
messages_overrun_counting_EXPECT := flit counted into the wrong epoch

PIPELINE_RUNS := pipeline pipeline_progress pipeline_broken_rule \
	pipeline_stale_decision pipeline_x2_hazard pipeline_no_p2_forward \
	pipeline_review_stale pipeline_review_stale_fault \
	pipeline_review_llm pipeline_review_llm_fault
MESSAGE_RUNS := messages messages_five_epochs messages_flush messages_reset \
	messages_broken_rule messages_broken_rule_no_flush messages_overrun \
	messages_overrun_no_end messages_credit_reset messages_drain_overlap messages_flush_mark \
	messages_record_wait messages_zero_flag messages_flush_closed \
	messages_overrun_counting
RUNS := $(PIPELINE_RUNS) $(MESSAGE_RUNS)

PIPELINE_VERIFIERS := $(addprefix $(BUILD)/,$(PIPELINE_RUNS))
MESSAGE_VERIFIERS := $(addprefix $(BUILD)/,$(MESSAGE_RUNS))

.PHONY: model verifiers $(RUNS)

# The verifiers compile side by side, one per thread. Every search takes all
# the threads, so the searches go one at a time.
model:
	$(MAKE) --no-print-directory -j$(MODEL_THREADS) verifiers
	$(MAKE) --no-print-directory -j1 $(RUNS)
	@echo "All model runs met their expected outcome."

verifiers: $(PIPELINE_VERIFIERS) $(MESSAGE_VERIFIERS)

$(PIPELINE_VERIFIERS): $(BUILD)/%: sae_pipeline.m check_model.sh Makefile
	$(CHECK) build sae_pipeline.m $* $(BUILD) off $($*_SET)

$(MESSAGE_VERIFIERS): $(BUILD)/%: sae_messages.m check_model.sh Makefile
	$(CHECK) build sae_messages.m $* $(BUILD) stuck $($*_SET)

$(RUNS): %: $(BUILD)/%
	$(CHECK) search $* $(BUILD) "$($*_EXPECT)"
