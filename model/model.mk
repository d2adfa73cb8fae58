# Murphi models of the ring protocol, the TRB cache pipeline and endpoint parking (make model)

MODEL_BUILD ?= $(if $(BUILD),$(BUILD),build)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

MODEL_RUNS := ring_protocol ring_protocol_one_walker walker_pipeline endpoint_parking

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

# The ring protocol runs a second time with one walker, because only fewer
# walkers than endpoints raise others_waiting.
$(MODEL_BUILD)/ring_protocol_one_walker.m: model/ring_protocol.m
	@mkdir -p $(@D)
	sed 's/^  WALKERS: 2;/  WALKERS: 1;/' $< > $@

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model that needs more than five minutes must be cut down, so the run is
# stopped there and fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $@.partial || { tail -40 $@.partial; exit 1; }
	mv $@.partial $@
	@sed -n '/^Status:/,$$p' $@ | grep -E 'error|No error|states'

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/ring_protocol_one_walker.m
