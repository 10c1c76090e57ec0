MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 8
MODEL_SECONDS := 300

# RUNS
# Each run is a model, sed edits of its constants, and the outcome it must give: PASS,
# or the text of the error that the edit must provoke. Runs that must fail show what
# the design's rule prevents, and use one thread so that the trace is a shortest one.
MODEL_RUNS := messages messages_no_bound pipeline_two_slots pipeline_metadata \
	pipeline_timeout_in_tick pipeline_no_forwarding

messages.model := messages
messages.edits := -e ''
messages.expect := PASS

messages_no_bound.model := messages
messages_no_bound.edits := -e 's/^  BOUND: 3;/  BOUND: 0;/'
messages_no_bound.expect := slot released by an acknowledgment of an earlier packet

pipeline_two_slots.model := pipeline
pipeline_two_slots.edits := -e 's/^  FOREIGN: true;/  FOREIGN: false;/'
pipeline_two_slots.expect := PASS

pipeline_metadata.model := pipeline
pipeline_metadata.edits := -e 's/^  SLOTS: 2;/  SLOTS: 1;/'
pipeline_metadata.expect := PASS

pipeline_timeout_in_tick.model := pipeline
pipeline_timeout_in_tick.edits := -e 's/^  FOREIGN: true;/  FOREIGN: false;/' \
	-e 's/^  STORED_TARGET: true;/  STORED_TARGET: false;/'
pipeline_timeout_in_tick.expect := an armed slot has its bit on the way to its bucket

pipeline_no_forwarding.model := pipeline
pipeline_no_forwarding.edits := -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	-e 's/^  FORWARD_QUEUED: true;/  FORWARD_QUEUED: false;/'
pipeline_no_forwarding.expect := replay carries the metadata of an earlier packet

.PHONY: model model-rumur

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.result)
	@cat $^

model-rumur:
	@command -v rumur > /dev/null || apt-get install -y rumur

# ONE RUN
# The edits must change the source (or keep it, for the reference runs), so a
# constant renamed in the model fails here rather than checking the wrong thing.
$(MODEL_DIR)/%.result: model/messages.m model/pipeline.m model/model.mk | model-rumur
	@mkdir -p $(MODEL_DIR)
	sed $($*.edits) model/$($*.model).m > $(MODEL_DIR)/$*.m
	@test "$($*.expect)" = PASS || ! cmp -s model/$($*.model).m $(MODEL_DIR)/$*.m
	rumur --threads $(if $(filter PASS,$($*.expect)),$(MODEL_THREADS),1) --pack-state off \
		--output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || true
	@if [ "$($*.expect)" = PASS ]; then \
		grep -q 'No error found' $(MODEL_DIR)/$*.log; \
	else \
		grep -qF '$($*.expect)' $(MODEL_DIR)/$*.log; \
	fi || { echo "$*: unexpected outcome, see $(MODEL_DIR)/$*.log"; exit 1; }
	@echo "$*: $(if $(filter PASS,$($*.expect)),no error,fails as expected)," \
		"$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$*.log)" > $@
