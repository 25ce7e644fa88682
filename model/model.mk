# ------------------------------------------------------------------
# model.mk    protocol model checking
# ------------------------------------------------------------------

MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := messages messages_small lane_pipeline
MODEL_SOURCES  := $(MODEL_NAMES:%=model/%.m)
MODEL_BUGS     := $(wildcard tests/cases/model_*.patch)
MODEL_TIMEOUT  := 300
MODEL_CAPACITY := 2000000000
MODEL_CC       := cc -std=c11 -O2 -mcx16

# A verifier exits non-zero on an error. A time-out or a crash also fails,
# and so does a model with a liveness property whose final pass did not run.
define model_check
	rumur --quiet --threads $(THREADS) --set-capacity $(MODEL_CAPACITY) --output $(2).c $(1)
	$(MODEL_CC) -o $(2) $(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(2) > $(2).log 2>&1
	grep -q '^	No error found\.' $(2).log
	! grep -q '^liveness' $(1) || grep -q '^trying to prove remaining liveness constraints' $(2).log
	grep -E '^	[0-9]+ states, [0-9]+ rules fired' $(2).log
endef

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_BUGS:tests/cases/%.patch=$(MODEL_DIR)/%.caught)
	@echo "model: $(words $(MODEL_NAMES)) models pass, $(words $(MODEL_BUGS)) deliberate bugs caught"

$(MODEL_DIR)/%.pass: model/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model $*"
	$(call model_check,$<,$(MODEL_DIR)/$*)
	@touch $@

# Each patch is applied to a copy of the models and must make its model fail
# with an error trace, not a time-out.
$(MODEL_DIR)/%.caught: tests/cases/%.patch $(MODEL_SOURCES)
	@rm -rf $(MODEL_DIR)/$*
	@mkdir -p $(MODEL_DIR)/$*
	@cp -r model $(MODEL_DIR)/$*/
	patch --quiet -p1 -d $(MODEL_DIR)/$* < $<
	@target=$$(sed -n 's|^+++ b/model/\(.*\)\.m$$|\1|p' $< | head -1); \
	 echo "model $$target with $*"; \
	 rumur --quiet --threads $(THREADS) --output $(MODEL_DIR)/$*/check.c $(MODEL_DIR)/$*/model/$$target.m && \
	 $(MODEL_CC) -o $(MODEL_DIR)/$*/check $(MODEL_DIR)/$*/check.c -lpthread && \
	 { timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*/check > $(MODEL_DIR)/$*/check.log 2>&1; test $$? -eq 1; } && \
	 grep -q 'error(s) found' $(MODEL_DIR)/$*/check.log && \
	 sed -n -e '/error trace for the error/{n;n;p;}' -e '/liveness property .* violated/p' $(MODEL_DIR)/$*/check.log
	@touch $@

.PHONY: model
