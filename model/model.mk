MODEL_BUILD := build/model
MODEL_THREADS := 2
MODELS := messages pipeline

# Each run is cut at five minutes, and a timeout fails like an error.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { tail -n 40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -E "No error found|states, " $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
