# Model checks of the ordering and replay protocol, run outside CI

BUILD ?= ../build/model
CHECK := ./check_model.sh
MESSAGES := sae_messages.m
PIPELINE := sae_pipeline.m

PIPELINE_RUNS := pipeline pipeline_progress pipeline_broken_rule \
	pipeline_stale_decision pipeline_x2_hazard pipeline_no_p2_forward \
	pipeline_review_stale pipeline_review_stale_fault \
	pipeline_review_llm pipeline_review_llm_fault
MESSAGE_RUNS := messages messages_flush messages_reset messages_broken_rule \
	messages_broken_rule_no_flush messages_credit_reset \
	messages_drain_overlap messages_flush_mark

# Every verifier takes four threads, so the runs go one at a time.
.NOTPARALLEL:
.PHONY: model $(PIPELINE_RUNS) $(MESSAGE_RUNS)

model: $(PIPELINE_RUNS) $(MESSAGE_RUNS)
	@echo "All model runs met their expected outcome."

# Pipeline, cycle by cycle

pipeline:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off pass

pipeline_progress:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off pass UPDATES=5 PROGRESS=1

pipeline_broken_rule:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off pass SENDER=1

pipeline_stale_decision:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off "parked update stranded" FAULT=1

pipeline_x2_hazard:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off "less than three cycles apart" FAULT=2

pipeline_no_p2_forward:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off "A1 operand is undefined" FAULT=3

pipeline_review_stale:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off pass STREAM=1

pipeline_review_stale_fault:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off "parked update stranded" STREAM=1 FAULT=1

pipeline_review_llm:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off pass STREAM=2

pipeline_review_llm_fault:
	$(CHECK) $(PIPELINE) $@ $(BUILD) off "less than three cycles apart" STREAM=2 FAULT=2

# Messages

messages:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck pass

messages_flush:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck pass EPOCHS=3 FLUSHES=1

messages_reset:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck pass EPOCHS=3 RESETS=1 PROGRESS=1

messages_broken_rule:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck pass EPOCHS=3 SENDER=1 PROGRESS=1

messages_broken_rule_no_flush:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck "never shows stuck" EPOCHS=3 SENDER=2

messages_credit_reset:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck "credits are conserved" EPOCHS=3 RESETS=1 FAULT=1

messages_drain_overlap:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck "another epoch still owns" EPOCHS=3 FAULT=2

messages_flush_mark:
	$(CHECK) $(MESSAGES) $@ $(BUILD) stuck "flushed bit is wrong" EPOCHS=3 FLUSHES=1 FAULT=3
