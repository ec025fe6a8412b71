# Murphi models of the insert engine

BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
VERIFIER_CFLAGS = -std=gnu11 -O2 -mcx16
MODEL = insert_rmw.m

# runs of the design, which must pass
RUNS = design_stream0 design_stream1 shared_register_stream0

design_stream0.expect = No error found
design_stream1.set = STREAM=1
design_stream1.expect = No error found
shared_register_stream0.set = RETRY_MODE=1
shared_register_stream0.expect = No error found

# runs without a fix or with a planted fault, which must fail with the named error
RUNS += hold_locks hold_locks_liveness shared_register_stream1
RUNS += dup_skips_contexts dup_skips_parked lock_i1_only overflow_flag_clear probe_stash_i1_only

hold_locks.set = RETRY_MODE=0
hold_locks.expect = deadlock
hold_locks_liveness.set = RETRY_MODE=0
hold_locks_liveness.flags = --deadlock-detection off
hold_locks_liveness.expect = liveness property "build drains" violated
shared_register_stream1.set = RETRY_MODE=1 STREAM=1
shared_register_stream1.expect = deadlock
dup_skips_contexts.set = MUTATION=1
dup_skips_contexts.expect = invariant "item stored at most once" failed
lock_i1_only.set = MUTATION=2
lock_i1_only.expect = invariant "lock exclusivity" failed
overflow_flag_clear.set = MUTATION=3
overflow_flag_clear.expect = invariant "no item lost without overflow" failed
probe_stash_i1_only.set = MUTATION=4
probe_stash_i1_only.expect = invariant "probe finds every item after drain" failed
dup_skips_parked.set = MUTATION=5
dup_skips_parked.expect = invariant "item stored at most once" failed

RESULTS = $(foreach run,$(RUNS),$(BUILD)/$(run).result)

# add the crossbar model's runs
.DEFAULT_GOAL := all
include crossbar.mk

.PHONY: all clean
.NOTPARALLEL:
.SECONDARY:

all: $(RESULTS) $(MODEL_TARGETS)
	@echo "model summary"
	@cat $(RESULTS)

$(BUILD):
	mkdir -p $@

# set the run's constants in a copy of the model
$(BUILD)/%.m: $(MODEL) Makefile | $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $@.tmp; \
	  grep -q "^  $$name : $$value;" $@.tmp || { echo "$*: constant $$name not set"; exit 1; }; \
	done
	@mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $($*.flags) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(VERIFIER_CFLAGS) -o $@ $< -lpthread

# run the verifier and hold its outcome to the expected one
$(BUILD)/%.result: $(BUILD)/%.verifier
	@echo "checking $* ($(if $($*.set),$($*.set),as designed))"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$*: FAIL, no state count in $(BUILD)/$*.log"; exit 1; fi; \
	if [ '$($*.expect)' = 'No error found' ]; then \
	  if [ $$status -ne 0 ] || ! grep -qF 'No error found' $(BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  outcome='passes'; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	    echo "$*: FAIL, expected '$($*.expect)', see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  outcome='fails as expected: $($*.expect)'; \
	fi; \
	printf '%-26s %9s states %5s s  %s\n' "$*" "$$states" "$$seconds" "$$outcome" | tee $@

clean:
	rm -rf $(BUILD)
