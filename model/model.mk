# model checking with rumur, outside CI
MODEL_OUT := build/model
MODEL_NAMES := migration pipeline pipeline_8gb
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# configurations that must end in a counterexample, with the failing check
MODEL_FAILING := pipeline_8gb_direct
MODEL_EXPECT_pipeline_8gb_direct := a row access reaches a bank that its port no longer grants

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.m

# derivative: one crossing register on every row access, with the slot
# request and grant registered as well (pipeline_8gb) or direct as in the
# 4 GB block (pipeline_8gb_direct)
$(MODEL_OUT)/pipeline_8gb.m: model/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  WRITE_LATENCY: 1;$$/  WRITE_LATENCY: 2;/' -e 's/^  SLOT_STAGES: 0;$$/  SLOT_STAGES: 1;/' $< > $@
	@grep -qx '  WRITE_LATENCY: 2;' $@ && grep -qx '  SLOT_STAGES: 1;' $@ || { rm -f $@; exit 1; }

$(MODEL_OUT)/pipeline_8gb_direct.m: model/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  WRITE_LATENCY: 1;$$/  WRITE_LATENCY: 2;/' $< > $@
	@grep -qx '  WRITE_LATENCY: 2;' $@ && grep -qx '  SLOT_STAGES: 0;' $@ || { rm -f $@; exit 1; }

$(MODEL_OUT)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(MODEL_OUT)/%-checker: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The checkers run one after the other so that no more than MODEL_THREADS
# threads are busy. A checker exits nonzero on an error, a deadlock or a
# cover that is never hit, and timeout stops it with status 124. A failing
# configuration passes only if its checker stops on the expected check, and
# its trace is kept beside the log.
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%-checker) $(MODEL_FAILING:%=$(MODEL_OUT)/%-checker)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$$name-checker > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 3 $(MODEL_OUT)/$$name.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: stopped after $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    grep -A 2 "error trace for the error" $(MODEL_OUT)/$$name.log >&2; \
	    echo "model $$name: failed, see $(MODEL_OUT)/$$name.log" >&2; exit 1; \
	  fi; \
	done
	@$(foreach name,$(MODEL_FAILING),$(call model_failing,$(name)))

define model_failing
echo "model $(1), counterexample expected"; \
timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$(1)-checker > $(MODEL_OUT)/$(1).log 2>&1; \
status=$$?; \
tail -n 3 $(MODEL_OUT)/$(1).log; \
if [ $$status -eq 124 ]; then \
  echo "model $(1): stopped after $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
fi; \
if [ $$status -eq 0 ] || grep -q "No error found" $(MODEL_OUT)/$(1).log; then \
  echo "model $(1): no counterexample, see $(MODEL_OUT)/$(1).log" >&2; exit 1; \
fi; \
if ! grep -q "Assertion failed: .*$(MODEL_EXPECT_$(1))" $(MODEL_OUT)/$(1).log; then \
  grep -A 2 "error trace for the error" $(MODEL_OUT)/$(1).log >&2; \
  echo "model $(1): failed on another check, see $(MODEL_OUT)/$(1).log" >&2; exit 1; \
fi; \
sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_OUT)/$(1).log > $(MODEL_OUT)/$(1).trace; \
echo "model $(1): counterexample as expected, trace in $(MODEL_OUT)/$(1).trace";
endef
