MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

model: $(MODEL_BUILD)/messages $(MODEL_BUILD)/pipeline
	@for name in messages pipeline; do \
	  echo "model $$name"; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v "liveness constraints" $(MODEL_BUILD)/$$name.log | tail -n 100; \
	    echo "model $$name FAILED, log in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -E "^\s+[0-9]+ states," $(MODEL_BUILD)/$$name.log; \
	done

# each variant flips one switch and must end in a counterexample
model-faults: $(MODEL_BUILD)/messages-return-drain $(MODEL_BUILD)/pipeline-same-edge
	@for name in messages-return-drain pipeline-same-edge; do \
	  echo "model $$name (must fail)"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model $$name passed but must fail"; \
	    exit 1; \
	  fi; \
	  grep -q "error trace" $(MODEL_BUILD)/$$name.log || { echo "model $$name gave no trace"; exit 1; }; \
	  grep -A 2 "error trace for" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done

$(MODEL_BUILD)/messages-return-drain.m: $(MODEL_SOURCE)/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  RETURN_DRAIN: true;/  RETURN_DRAIN: false;/' $< > $@
	grep -q "RETURN_DRAIN: false;" $@

$(MODEL_BUILD)/pipeline-same-edge.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  SAME_EDGE_FORWARD: true;/  SAME_EDGE_FORWARD: false;/' $< > $@
	grep -q "SAME_EDGE_FORWARD: false;" $@

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
