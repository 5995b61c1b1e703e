# Murphi model checks of the link protocol and the tracker pipeline

BUILD := ../build/model
RUMUR := rumur --threads 4 --deadlock-detection stuck
# one thread keeps the search breadth-first, so a counterexample is a shortest one
RUMUR_HAZARD := rumur --threads 1 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
TIMEOUT := 300

MESSAGES := link_messages.m
PIPELINE := tracker_pipeline.m

# run sizes, as constant overrides of the model source
BOTH_WAYS :=
CHAIN := MODULES=3 MASKS=7 REQUESTS_1=0 NULLS_0=1 MAX_NULLS=1 MAX_STREAM=3
REUSE := MODULES=3 MASKS=7 FLIT=1 FLIT_NUMBERS=8 ENTRIES=1 MAX_REQUESTS=3 \
	REQUESTS_0=3 REQUESTS_1=0 MAX_STREAM=3
FILL := REQUESTS_0=1 REQUESTS_1=0 NULLS_0=8 MAX_NULLS=8 MAX_STREAM=9
REARM := FLIT=1 REQUESTS_0=2 REQUESTS_1=0 MAX_STREAM=2 REARMS=1

# Copy a model with its overrides, generate and compile the verifier.
# An override whose constant is missing stops the run.
# arguments: run name, source, overrides, rumur command
define prepare
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for override in $(3); do \
	  name=$${override%%=*}; \
	  value=$${override#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	@$(4) --quiet --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A check passes only on a finished run with no error.
define check
	$(call prepare,$(1),$(2),$(3),$(RUMUR))
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; \
	  grep -E "Assertion failed|invariant .* failed|deadlock|not hit" $(BUILD)/$(1).log | head -5; \
	  exit 1; \
	fi; \
	echo "$(1): pass, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# A hazard run keeps an earlier rule and must stop on the named error.
define hazard
	$(call prepare,$(1),$(2),$(3),$(RUMUR_HAZARD))
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, expected \"$(4)\", see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): counterexample found, $(4), trace in $(BUILD)/$(1).log"
endef

.PHONY: model messages pipeline hazards \
	messages-both messages-chain messages-reuse messages-fill pipeline-tracker \
	hazard-bank hazard-filter hazard-orphan hazard-generation hazard-window \
	hazard-lap-alias hazard-walk-order hazard-squash hazard-walk-restart \
	home-back messages-rearm hazard-home-back

model: messages pipeline hazards

messages: messages-both messages-chain messages-reuse messages-fill

pipeline: pipeline-tracker

hazards: hazard-bank hazard-filter hazard-orphan hazard-generation hazard-window \
	hazard-lap-alias hazard-walk-order hazard-squash hazard-walk-restart

messages-both:
	$(call check,$@,$(MESSAGES),$(BOTH_WAYS))

messages-chain:
	$(call check,$@,$(MESSAGES),$(CHAIN))

messages-reuse:
	$(call check,$@,$(MESSAGES),$(REUSE))

messages-fill:
	$(call check,$@,$(MESSAGES),$(FILL))

pipeline-tracker:
	$(call check,$@,$(PIPELINE),)

hazard-bank:
	$(call hazard,$@,$(MESSAGES),$(FILL) WHOLE_FLIT_BANK=false,beat delivered with the contents of another beat)

hazard-filter:
	$(call hazard,$@,$(MESSAGES),$(CHAIN) FILTER_ON_INDEX=false,beat delivered twice or out of order)

hazard-orphan:
	$(call hazard,$@,$(MESSAGES),$(CHAIN) ORPHAN_SENT=false,deadlock)

hazard-generation:
	$(call hazard,$@,$(MESSAGES),$(REUSE) GENERATIONS=2,stale response accepted)

hazard-window:
	$(call hazard,$@,$(MESSAGES),$(REUSE) FLIT_NUMBERS=4,new beat dropped as a duplicate)

hazard-lap-alias:
	$(call hazard,$@,$(PIPELINE),LAP_ALIAS_STALL=false,invariant "live entries ordered by lap and index" failed)

hazard-walk-order:
	$(call hazard,$@,$(PIPELINE),WALK_BY_LAP=false,invariant "live entries ordered by lap and index" failed)

hazard-squash:
	$(call hazard,$@,$(PIPELINE),SQUASH_RETIRED=false,poisoned response for a request that already has its answer)

hazard-walk-restart:
	$(call hazard,$@,$(PIPELINE),WALK_LEAVES_TAKEN_LAP=false LAST_FAULT=false,invariant "walk can reach every waiting orphan" failed)

# re-arm with the channel left on its carrier, then with the rejected home-back rule
home-back: messages-rearm hazard-home-back

messages-rearm:
	$(call check,$@,$(MESSAGES),$(REARM))

hazard-home-back:
	$(call hazard,$@,$(MESSAGES),$(REARM) HOME_BACK=true,undelivered beat dropped as a duplicate)
