# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
# a finished run has no rule left to fire, so the stuck-state check is off and
# the liveness property of each model stands for deadlock, and in the message
# model for livelock too
RUMUR_FLAGS := --deadlock-detection off
CFLAGS := -O2 -mcx16

DESIGNS := tmu_messages tmu_stage2

# fault variants, each with the error its run must stop on
FAULTS := \
  tmu_messages.FAULT_PAIR_IN_OVERFLOW \
  tmu_messages.FAULT_CLEAR_IN_FLIGHT \
  tmu_messages.FAULT_OVERFLOW_NOT_STICKY \
  tmu_messages.FAULT_NO_SLOT_RULE \
  tmu_messages.FAULT_STOP_AT_FIRST_RETURN \
  tmu_messages.FAULT_NEW_AHEAD_OF_RETURNS \
  tmu_messages.FAULT_CLEAR_WHEN_NOTHING_LEFT \
  tmu_stage2.FAULT_PAIR_IN_OVERFLOW \
  tmu_stage2.FAULT_FREE_FROM_STAGE1

expect.tmu_messages.FAULT_PAIR_IN_OVERFLOW := match differs from the ideal matcher
expect.tmu_messages.FAULT_CLEAR_IN_FLIGHT := match differs from the ideal matcher
expect.tmu_messages.FAULT_OVERFLOW_NOT_STICKY := match differs from the ideal matcher
expect.tmu_messages.FAULT_NO_SLOT_RULE := liveness property "every command settles" violated
expect.tmu_messages.FAULT_STOP_AT_FIRST_RETURN := liveness property "every command settles" violated
expect.tmu_messages.FAULT_NEW_AHEAD_OF_RETURNS := match differs from the ideal matcher
expect.tmu_messages.FAULT_CLEAR_WHEN_NOTHING_LEFT := command sent in overflow past those held at the first return
expect.tmu_stage2.FAULT_PAIR_IN_OVERFLOW := match differs from the ideal matcher
expect.tmu_stage2.FAULT_FREE_FROM_STAGE1 := insert into a held entry

model_of = $(word 1,$(subst ., ,$(1)))
fault_of = $(word 2,$(subst ., ,$(1)))

.PHONY: all design faults clean rumur
.DELETE_ON_ERROR:

all: design faults

design: $(DESIGNS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.caught)

rumur:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }

# check the design as written
$(BUILD)/%.pass: %.m | rumur
	@mkdir -p $(BUILD)
	@echo "model: checking $*"
	cp $< $(BUILD)/$*.m
	rumur $(RUMUR_FLAGS) --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A 3 'error trace\|violated\|not hit' $(BUILD)/$*.log | head -n 20; \
	  echo "model: $* FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed, $$summary, $$seconds s wall" | tee $@

# switch one fault on in a copy and require the expected counterexample; one
# thread keeps the search breadth first, so the run stops on the shortest
# counterexample and its error is the same every time. The copy drops its cover
# statements, because a fault can leave a case unreached and Rumur checks no
# liveness after a cover miss.
$(BUILD)/%.caught: | rumur
	@mkdir -p $(BUILD)
	@echo "model: checking $(call model_of,$*) with $(call fault_of,$*)"
	sed -e 's/^\(  $(call fault_of,$*)\) : 0;/\1 : 1;/' -e '/^ *cover "/d' $(call model_of,$*).m > $(BUILD)/$*.m
	@grep -q '^  $(call fault_of,$*) : 1;' $(BUILD)/$*.m || { echo "model: $(call fault_of,$*) not found in $(call model_of,$*).m"; exit 1; }
	rumur $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/$*.c $(BUILD)/$*.m
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF '$(expect.$*)' $(BUILD)/$*.log; then \
	  echo 'model: $* FAILED, expected a counterexample with: $(expect.$*)'; exit 1; fi; \
	echo "model: $* caught, $$summary, $$seconds s wall" | tee $@

$(patsubst %,$(BUILD)/%.caught,$(filter tmu_messages.%,$(FAULTS))): tmu_messages.m
$(patsubst %,$(BUILD)/%.caught,$(filter tmu_stage2.%,$(FAULTS))): tmu_stage2.m

clean:
	rm -rf $(BUILD)
