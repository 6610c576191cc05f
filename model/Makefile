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
# Each run is a model, the constants it sets (NAME=value) and the property
# that must fail. A run with no FAILS must finish with no error.

RUNS     := messages messages_nofence messages_arrival \
            messages_nofence_owner messages_arrival_owner \
            messages_older messages_nosnapshot messages_stuckfence \
            pipeline pipeline_arrival pipeline_writefirst pipeline_noreorder \
            pipeline_nosnapshot pipeline_stuckfence pipeline_noowed

REUSED   := data: walk read a slot reused after its head read
OWNER    := ownership: walk returned another row's version
ALLOWED  := data: result is not one the specification allows
DRAIN    := partition can drain

messages_SOURCE                 := mvm_messages.m
messages_SET                    :=
messages_FAILS                  :=

messages_nofence_SOURCE         := mvm_messages.m
messages_nofence_SET            := ENGINE_FENCES=false
messages_nofence_FAILS          := $(REUSED)

messages_arrival_SOURCE         := mvm_messages.m
messages_arrival_SET            := FENCE_AT_FRONT=false
messages_arrival_FAILS          := $(REUSED)

# The reused-slot check catches both faults first, so it is switched off
# here to show that the ownership check fails on them too.
messages_nofence_owner_SOURCE   := mvm_messages.m
messages_nofence_owner_SET      := ENGINE_FENCES=false CHECK_REUSED_SLOT=false
messages_nofence_owner_FAILS    := $(OWNER)

messages_arrival_owner_SOURCE   := mvm_messages.m
messages_arrival_owner_SET      := FENCE_AT_FRONT=false CHECK_REUSED_SLOT=false
messages_arrival_owner_FAILS    := $(OWNER)

messages_older_SOURCE           := mvm_messages.m
messages_older_SET              := HIT_AT_SNAPSHOT=false
messages_older_FAILS            := $(ALLOWED)

messages_nosnapshot_SOURCE      := mvm_messages.m
messages_nosnapshot_SET         := WALK_USES_SNAPSHOT=false
messages_nosnapshot_FAILS       := $(ALLOWED)

messages_stuckfence_SOURCE      := mvm_messages.m
messages_stuckfence_SET         := END_RELEASES_FENCE=false
messages_stuckfence_FAILS       := $(DRAIN)

pipeline_SOURCE                 := mvm_pipeline.m
pipeline_SET                    :=
pipeline_FAILS                  :=

# Three commits let a reuse follow a two-version chain, which the circular
# wait needs. The main run keeps two to finish within the time limit.
pipeline_arrival_SOURCE         := mvm_pipeline.m
pipeline_arrival_SET            := COUNT_FROM_ARRIVAL=true LAST_COMMIT=3
pipeline_arrival_FAILS          := deadlock: fence, held allocation and waiting walk

pipeline_writefirst_SOURCE      := mvm_pipeline.m
pipeline_writefirst_SET         := WRITE_BEFORE_HOP=true
pipeline_writefirst_FAILS       := issue spacing: uncontended hop not granted

pipeline_noreorder_SOURCE       := mvm_pipeline.m
pipeline_noreorder_SET          := RETURN_IN_ORDER=false
pipeline_noreorder_FAILS        := order: result returned ahead of an older request

pipeline_nosnapshot_SOURCE      := mvm_pipeline.m
pipeline_nosnapshot_SET         := WALK_USES_SNAPSHOT=false
pipeline_nosnapshot_FAILS       := data: hit newer than the snapshot

# One commit keeps the liveness proof of the stuck states within the limit.
pipeline_stuckfence_SOURCE      := mvm_pipeline.m
pipeline_stuckfence_SET         := END_RELEASES_FENCE=false LAST_COMMIT=1
pipeline_stuckfence_FAILS       := $(DRAIN)

pipeline_noowed_SOURCE          := mvm_pipeline.m
pipeline_noowed_SET             := OWED_READ_FIRST=false
pipeline_noowed_FAILS           := progress: head read starved for two edges

# ---------------------------------------------------------------- targets

.PHONY: all clean
all: $(RUNS:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

.SECONDARY:
.SECONDEXPANSION:

quote = '$(subst ','\'',$(1))'

# A constant that the model does not declare stops the build.
$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	cp $< $@
	@for setting in $($*_SET); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: " $@ || { echo "$*: $< has no constant $$name"; rm -f $@; exit 1; }; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $@; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# The names of the failed properties are taken from the three report lines
# of the verifier (assertion, invariant, liveness). A pass needs exit 0 and
# no failure. An expected failure needs exit 1 and only the named property.
# Both threads can report before the run stops, so the error count can be
# two. A time-out or a crash matches neither.
$(BUILD)/%.result: $(BUILD)/%.bin
	@rm -f $@
	( /usr/bin/time -f 'wall %e s, peak %M KB' timeout $(TIMEOUT) $< ; echo "exit $$?" ) 2>&1 \
	  | grep -v -e 'states explored in' -e 'liveness constraints proved' > $(BUILD)/$*.log
	@sed -n -e 's/^\tAssertion failed: [^ ]*: //p' \
	  -e 's/^\tinvariant "\(.*\)" failed$$/\1/p' \
	  -e 's/^\tliveness property "\(.*\)" violated:$$/\1/p' \
	  $(BUILD)/$*.log > $(BUILD)/$*.failed
	@if [ -z $(call quote,$($*_FAILS)) ]; then \
	  grep -q '^exit 0$$' $(BUILD)/$*.log && grep -q 'No error found' $(BUILD)/$*.log && \
	  [ ! -s $(BUILD)/$*.failed ]; \
	else \
	  grep -q '^exit 1$$' $(BUILD)/$*.log && grep -q 'error(s) found' $(BUILD)/$*.log && \
	  [ -s $(BUILD)/$*.failed ] && ! grep -qvxF -e $(call quote,$($*_FAILS)) $(BUILD)/$*.failed; \
	fi || { printf '%s: expected %s, got %s (%s)\n' $* $(call quote,$(or $($*_FAILS),no error)) \
	  "$$(cat $(BUILD)/$*.failed)" "$$(tail -1 $(BUILD)/$*.log)"; exit 1; }
	@printf '%-24s %-50s %s\n' $* $(call quote,$(or $($*_FAILS),no error)) \
	  "$$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" | tee $@

clean:
	rm -rf $(BUILD)
