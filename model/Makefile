# ============================================================================
# Makefile  Build and run the Murphi protocol models
# ============================================================================

BUILD    ?= ../build/model
THREADS  ?= 2
TIMEOUT  ?= 300

RUMUR    := rumur --threads $(THREADS) --deadlock-detection off --colour off
CC       := gcc
CFLAGS   := -std=gnu11 -O2 -mcx16
LDLIBS   := -lpthread

# ---------------------------------------------------------------- runs
# Each run is a model, an optional sed edit of its constants, and the
# verifier line that counts as a pass. Variants pass only on their failure.

PASS     := No error found

RUNS     := messages messages_nofence messages_arrival \
            pipeline pipeline_arrival pipeline_writefirst pipeline_noreorder

messages_SOURCE             := mvm_messages.m
messages_EDIT               :=
messages_EXPECT             := $(PASS)

messages_nofence_SOURCE     := mvm_messages.m
messages_nofence_EDIT       := s/ENGINE_FENCES  : true/ENGINE_FENCES  : false/
messages_nofence_EXPECT     := reused after its head read

messages_arrival_SOURCE     := mvm_messages.m
messages_arrival_EDIT       := s/FENCE_AT_FRONT : true/FENCE_AT_FRONT : false/
messages_arrival_EXPECT     := reused after its head read

pipeline_SOURCE             := mvm_pipeline.m
pipeline_EDIT               :=
pipeline_EXPECT             := $(PASS)

# Three commits let a reuse follow a two-version chain, which the circular
# wait needs. The main run keeps two to finish within the time limit.
pipeline_arrival_SOURCE     := mvm_pipeline.m
pipeline_arrival_EDIT       := s/COUNT_FROM_ARRIVAL : false/COUNT_FROM_ARRIVAL : true/;s/LAST_COMMIT        : 2/LAST_COMMIT        : 3/
pipeline_arrival_EXPECT     := deadlock: fence, held allocation and waiting walk

pipeline_writefirst_SOURCE  := mvm_pipeline.m
pipeline_writefirst_EDIT    := s/WRITE_BEFORE_HOP   : false/WRITE_BEFORE_HOP   : true/
pipeline_writefirst_EXPECT  := issue spacing: uncontended hop not granted

pipeline_noreorder_SOURCE   := mvm_pipeline.m
pipeline_noreorder_EDIT     := s/RETURN_IN_ORDER    : true/RETURN_IN_ORDER    : false/
pipeline_noreorder_EXPECT   := order: result returned ahead of an older request

# ---------------------------------------------------------------- targets

.PHONY: all clean
all: $(RUNS:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

.SECONDARY:
.SECONDEXPANSION:

$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	sed -e '$($*_EDIT)' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A time-out, a crash or any line other than the expected one is a failure.
$(BUILD)/%.result: $(BUILD)/%.bin
	@rm -f $@
	( /usr/bin/time -f 'wall %e s, peak %M KB' timeout $(TIMEOUT) $< ; echo "exit $$?" ) 2>&1 \
	  | grep -v -e 'states explored in' -e 'liveness constraints proved' > $(BUILD)/$*.log
	@grep -q '^exit [01]$$' $(BUILD)/$*.log || { echo "$*: verifier timed out or crashed"; exit 1; }
	@grep -qF '$($*_EXPECT)' $(BUILD)/$*.log || { echo "$*: expected '$($*_EXPECT)'"; exit 1; }
	@if [ '$($*_EXPECT)' = '$(PASS)' ]; then ! grep -q 'error(s) found' $(BUILD)/$*.log; fi
	@printf '%-22s %-52s %s\n' $* '$($*_EXPECT)' \
	  "$$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" | tee $@

clean:
	rm -rf $(BUILD)
