# ----------------------------------------------------------------------------
# model.mk   Murphi models of the signal cache protocol
# ----------------------------------------------------------------------------

MODEL_SOURCE     := model/murphi
MODEL_BUILD      := build/model
MODEL_THREADS    := 4
MODEL_TIME_LIMIT := 300
RUMUR            ?= rumur
MODEL_CC         ?= cc
MODEL_CFLAGS     := -O2 -mcx16

# Quiescence with every handle waiting on a nonzero signal is a legal end
# state, so the checker's own deadlock test is off.  Deadlock is checked by
# the models' liveness property and drained-state invariant instead.
RUMUR_FLAGS       = --threads $(MODEL_THREADS) --deadlock-detection off

# Variant under test, 0 for the design
PIPELINE_BROKEN_RULE ?= 0
MESSAGES_BROKEN_RULE ?= 0

.PHONY: model model-counterexamples model-tool

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# $(1) run name, $(2) model, $(3) constant settings as NAME=VALUE words
define model_build
	@mkdir -p $(MODEL_BUILD)/$(1)
	sed $(foreach setting,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) *: *\)[0-9]*;/\1$(word 2,$(subst =, ,$(setting)));/') \
	    $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_BUILD)/$(1)/$(1).m \
	    || { echo "model: $(1): constant $$name was not set to $$value"; exit 1; }; \
	done
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1)/$(1).c $(MODEL_BUILD)/$(1)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)/$(1) $(MODEL_BUILD)/$(1)/$(1).c -lpthread
endef

# Pass: exit status 0, "No error found" and a state count
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)/$(1) > $(MODEL_BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	log=$(MODEL_BUILD)/$(1)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s, see $$log"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $(1) failed with status $$status, see $$log"; exit 1; fi; \
	grep -q "No error found" $$log || { echo "model: $(1) did not report \"No error found\", see $$log"; exit 1; }; \
	count=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$" $$log | sed "s/^[[:space:]]*//"); \
	[ -n "$$count" ] || { echo "model: $(1) gave no state count, see $$log"; exit 1; }; \
	echo "model: $(1) passed, $$count"
endef

# Counterexample: nonzero exit status and the expected message
define model_fail
	$(call model_build,$(1),$(2),$(3))
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)/$(1) > $(MODEL_BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	log=$(MODEL_BUILD)/$(1)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s, see $$log"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model: $(1) found no counterexample, see $$log"; exit 1; fi; \
	grep -q "$(4)" $$log || { echo "model: $(1) failed without \"$(4)\", see $$log"; exit 1; }; \
	count=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$" $$log | sed "s/^[[:space:]]*//"); \
	echo "model: $(1) counterexample \"$(4)\" after $$count"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

model-tool:
	@command -v $(RUMUR) > /dev/null 2>&1 \
	  || { echo "model: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null 2>&1 \
	  || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null 2>&1 \
	  || { echo "model: timeout (coreutils) not found"; exit 1; }

# The pipeline model runs at one way (eviction) and two ways (duplicate lines)
model: model-tool
	$(call model_pass,signal_messages,signal_messages,BROKEN_RULE=$(MESSAGES_BROKEN_RULE))
	$(call model_pass,signal_pipeline_ways1,signal_pipeline,WAY_COUNT=1 BROKEN_RULE=$(PIPELINE_BROKEN_RULE))
	$(call model_pass,signal_pipeline_ways2,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=$(PIPELINE_BROKEN_RULE))

# One thread gives the same shortest trace on every run
model-counterexamples: MODEL_THREADS := 1
model-counterexamples: model-tool
	$(call model_fail,messages_local_decrement,signal_messages,BROKEN_RULE=1,cached value equals the L2 value once updates have arrived)
	$(call model_fail,messages_no_read_without_register,signal_messages,BROKEN_RULE=2,liveness property \"every handle on a zero signal is satisfied\" violated)
	$(call model_fail,messages_miss_way_over_hit,signal_messages,BROKEN_RULE=3,invariant \"one line per address\" failed)
	$(call model_fail,messages_allocate_on_any_update,signal_messages,BROKEN_RULE=4,allocation without a matching miss register)
	$(call model_fail,messages_updates_reordered,signal_messages,BROKEN_RULE=5,update delivered out of L2 order)
	$(call model_fail,messages_answer_repeated,signal_messages,BROKEN_RULE=6,read answer without an outstanding read)
	$(call model_fail,pipeline_no_update_bypass,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=1,cached value equals the L2 value once updates have arrived)
	$(call model_fail,pipeline_short_update_bypass,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=2,cached value equals the L2 value once updates have arrived)
	$(call model_fail,pipeline_no_lookup_bypass,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=3,look-up hit returned a value older than its start)
	$(call model_fail,pipeline_watch_from_waiting,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=4,no handle waits on a zero signal once drained)
	$(call model_fail,pipeline_miss_way_over_hit,signal_pipeline,WAY_COUNT=2 BROKEN_RULE=5,invariant \"one line per address\" failed)
