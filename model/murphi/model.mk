# Murphi models of the receive protocol and the bank pipeline

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
# The message model took 390 s on four threads, so each run gets 900 s
MODEL_TIMEOUT ?= 900

# Rule switched off for a negative run, for example MODEL_OFF=RULE_PENDING
MODEL_OFF ?=

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_RUNS := rlc_messages rlc_messages_poll rlc_messages_reest bank_pipeline bank_pipeline_marks

.PHONY: model $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_RUNS)))
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .bin,$(MODEL_RUNS)))
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  echo "$$run: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log)"; \
	done

# Generate each run's source, switching off MODEL_OFF when given
$(MODEL_BUILD)/rlc_messages.m: $(MODEL_DIR)/rlc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/$(or $(MODEL_OFF),NO_RULE): true/$(or $(MODEL_OFF),NO_RULE): false/' $< > $@

$(MODEL_BUILD)/rlc_messages_poll.m: $(MODEL_DIR)/rlc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/$(or $(MODEL_OFF),NO_RULE): true/$(or $(MODEL_OFF),NO_RULE): false/' \
	    -e 's/^  SDUS: 3;/  SDUS: 2;/' -e 's/^  POLLS: 0;/  POLLS: 2;/' $< > $@

$(MODEL_BUILD)/rlc_messages_reest.m: $(MODEL_DIR)/rlc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/$(or $(MODEL_OFF),NO_RULE): true/$(or $(MODEL_OFF),NO_RULE): false/' \
	    -e 's/^  SDUS: 3;/  SDUS: 2;/' -e 's/^  REESTS: 0;/  REESTS: 1;/' -e 's/^  POLLS: 0;/  POLLS: 1;/' $< > $@

$(MODEL_BUILD)/bank_pipeline.m: $(MODEL_DIR)/bank_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/$(or $(MODEL_OFF),NO_RULE): true/$(or $(MODEL_OFF),NO_RULE): false/' $< > $@

# Poll marks on every segment need a shorter run to stay within the time limit
$(MODEL_BUILD)/bank_pipeline_marks.m: $(MODEL_DIR)/bank_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/$(or $(MODEL_OFF),NO_RULE): true/$(or $(MODEL_OFF),NO_RULE): false/' \
	    -e 's/^  SEGS: 4;/  SEGS: 3;/' -e 's/^  POLLS: 0;/  POLLS: 3;/' $< > $@

# Build the verifier
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

# Run it; an error, a crash or a time-out fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@if timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 && grep -q 'No error found' $@.tmp; then \
	  mv $@.tmp $@; \
	else \
	  grep -A3 'error trace for\|violated' $@.tmp | head -8; \
	  echo "model: $* FAILED, see $@.tmp"; \
	  exit 1; \
	fi
