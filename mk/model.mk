# PROTOCOL MODELS
# Runs outside CI. Needs the rumur model checker (Debian package rumur).

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/models
MODEL_NAMES   := tpf_messages tpf_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	    --set-capacity 4000000000 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, misses a cover or runs past the limit fails.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .bin,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	    echo "model $$name"; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    grep 'cover "' $(MODEL_BUILD)/$$name.log; \
	    sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$$name.log; \
	    if [ $$status -ne 0 ]; then \
	        echo "model $$name failed with status $$status, log in $(MODEL_BUILD)/$$name.log"; \
	        exit 1; \
	    fi; \
	done
