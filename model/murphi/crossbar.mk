# Crossbar message model

CROSSBAR_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CROSSBAR_BUILD ?= $(CROSSBAR_DIR)../../build/murphi-crossbar
CROSSBAR_THREADS ?= $(if $(THREADS),$(THREADS),4)
CROSSBAR_TIME_LIMIT ?= $(if $(TIME_LIMIT),$(TIME_LIMIT),300)
CROSSBAR_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur

# Each mutation must stop the checker with its own message
CROSSBAR_MUTATION_1 := engine receives the return of a probe
CROSSBAR_MUTATION_2 := write to a bank with a probe outstanding
CROSSBAR_MUTATION_3 := head not granted within REQS cycles
CROSSBAR_MUTATION_4 := receives a word other than the one it was granted
CROSSBAR_MUTATION_5 := reorder write to an entry that is not open
CROSSBAR_MUTATIONS := 1 2 3 4 5

CROSSBAR_RUNS := crossbar $(addprefix crossbar_mutation_,$(CROSSBAR_MUTATIONS))
CROSSBAR_RESULTS := $(foreach run,$(CROSSBAR_RUNS),$(CROSSBAR_BUILD)/$(run).result)
MODEL_TARGETS += crossbar

.PHONY: crossbar
.SECONDARY:

crossbar: $(CROSSBAR_RESULTS)
	@echo "crossbar model summary"
	@cat $(CROSSBAR_RESULTS)

# set the mutation in a copy of the model
$(CROSSBAR_BUILD)/crossbar.m: $(CROSSBAR_DIR)crossbar.m
	@mkdir -p $(CROSSBAR_BUILD)
	cp $< $@

$(CROSSBAR_BUILD)/crossbar_mutation_%.m: $(CROSSBAR_DIR)crossbar.m
	@mkdir -p $(CROSSBAR_BUILD)
	@sed 's/^  MUTATION: 0;/  MUTATION: $*;/' $< > $@.tmp
	@grep -q '^  MUTATION: $*;' $@.tmp || { echo "crossbar: mutation $* could not be set"; exit 1; }
	@mv $@.tmp $@

$(CROSSBAR_BUILD)/%.c: $(CROSSBAR_BUILD)/%.m
	$(RUMUR) --threads $(CROSSBAR_THREADS) --output $@ $<

$(CROSSBAR_BUILD)/%.verifier: $(CROSSBAR_BUILD)/%.c
	$(CC) $(CROSSBAR_CFLAGS) -o $@ $< -lpthread

# run the verifier; the design must pass and each mutation must fail with its message
$(CROSSBAR_BUILD)/%.result: $(CROSSBAR_BUILD)/%.verifier
	@run=$*; \
	mutation=$${run#crossbar_mutation_}; \
	if [ "$$run" = crossbar ]; then expect='No error found'; else \
	  case $$mutation in \
	    1) expect='$(CROSSBAR_MUTATION_1)';; \
	    2) expect='$(CROSSBAR_MUTATION_2)';; \
	    3) expect='$(CROSSBAR_MUTATION_3)';; \
	    4) expect='$(CROSSBAR_MUTATION_4)';; \
	    5) expect='$(CROSSBAR_MUTATION_5)';; \
	    *) echo "$$run: no expected message"; exit 1;; \
	  esac; \
	fi; \
	echo "checking $$run, expecting: $$expect"; \
	rm -f $@; \
	start=$$(date +%s); \
	timeout $(CROSSBAR_TIME_LIMIT) $< > $(CROSSBAR_BUILD)/$$run.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(CROSSBAR_BUILD)/$$run.log); \
	if [ $$status -eq 124 ]; then echo "$$run: FAIL, over $(CROSSBAR_TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$$run: FAIL, no state count in $(CROSSBAR_BUILD)/$$run.log"; exit 1; fi; \
	if [ "$$run" = crossbar ]; then \
	  if [ $$status -ne 0 ] || ! grep -qF "$$expect" $(CROSSBAR_BUILD)/$$run.log; then \
	    echo "$$run: FAIL, see $(CROSSBAR_BUILD)/$$run.log"; exit 1; \
	  fi; \
	  outcome='passes'; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF "$$expect" $(CROSSBAR_BUILD)/$$run.log; then \
	    echo "$$run: FAIL, expected '$$expect', see $(CROSSBAR_BUILD)/$$run.log"; exit 1; \
	  fi; \
	  outcome="fails as expected: $$expect"; \
	fi; \
	printf '%-26s %9s states %5s s  %s\n' "$$run" "$$states" "$$seconds" "$$outcome" | tee $@
