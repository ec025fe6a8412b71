# Crossbar message model

CROSSBAR_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CROSSBAR_BUILD ?= $(CROSSBAR_DIR)../../build/murphi-crossbar
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Each mutation must stop the checker with its own message
CROSSBAR_MUTATION_1 := engine receives the return of a probe
CROSSBAR_MUTATION_2 := write to a bank with a probe outstanding
CROSSBAR_MUTATION_3 := head not granted within REQS cycles
CROSSBAR_MUTATION_4 := receives a word other than the one it was granted
CROSSBAR_MUTATION_5 := reorder write to an entry that is not open
CROSSBAR_MUTATIONS := 1 2 3 4 5

MODEL_TARGETS += crossbar crossbar-mutations

# Pattern rules do not apply to phony targets, so the mutation runs are forced instead
.PHONY: crossbar crossbar-mutations crossbar-force

$(CROSSBAR_BUILD)/crossbar: $(CROSSBAR_DIR)crossbar.m
	@mkdir -p $(CROSSBAR_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $< --output $(CROSSBAR_BUILD)/crossbar.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(CROSSBAR_BUILD)/crossbar.c -lpthread

crossbar: $(CROSSBAR_BUILD)/crossbar
	@echo "crossbar: exploring the model, log in $(CROSSBAR_BUILD)/crossbar.log"
	@timeout $(MODEL_TIMEOUT) $< > $(CROSSBAR_BUILD)/crossbar.log 2>&1 || \
	  { tail -60 $(CROSSBAR_BUILD)/crossbar.log; echo "crossbar: FAIL (exit $$?)"; exit 1; }
	@grep -q "No error found" $(CROSSBAR_BUILD)/crossbar.log || \
	  { echo "crossbar: FAIL, no verdict in the log"; exit 1; }
	@grep "states, " $(CROSSBAR_BUILD)/crossbar.log
	@echo "crossbar: PASS"

crossbar-mutations: $(addprefix crossbar-mutation-,$(CROSSBAR_MUTATIONS))

crossbar-mutation-%: $(CROSSBAR_DIR)crossbar.m crossbar-force
	@mkdir -p $(CROSSBAR_BUILD)/mutation-$*
	@sed 's/^  MUTATION: 0;/  MUTATION: $*;/' $< > $(CROSSBAR_BUILD)/mutation-$*/crossbar.m
	@grep -q '^  MUTATION: $*;' $(CROSSBAR_BUILD)/mutation-$*/crossbar.m || \
	  { echo "crossbar: mutation $* could not be applied"; exit 1; }
	@$(RUMUR) --threads $(MODEL_THREADS) $(CROSSBAR_BUILD)/mutation-$*/crossbar.m \
	  --output $(CROSSBAR_BUILD)/mutation-$*/crossbar.c
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(CROSSBAR_BUILD)/mutation-$*/crossbar \
	  $(CROSSBAR_BUILD)/mutation-$*/crossbar.c -lpthread
	@echo "crossbar: mutation $*, expecting: $(CROSSBAR_MUTATION_$*)"
	@if timeout $(MODEL_TIMEOUT) $(CROSSBAR_BUILD)/mutation-$*/crossbar \
	  > $(CROSSBAR_BUILD)/mutation-$*/crossbar.log 2>&1; then \
	  echo "crossbar: FAIL, mutation $* passed the model"; exit 1; fi
	@grep -qF "$(CROSSBAR_MUTATION_$*)" $(CROSSBAR_BUILD)/mutation-$*/crossbar.log || \
	  { tail -40 $(CROSSBAR_BUILD)/mutation-$*/crossbar.log; \
	    echo "crossbar: FAIL, mutation $* stopped for another reason"; exit 1; }
	@echo "crossbar: mutation $* caught"

crossbar-force:
