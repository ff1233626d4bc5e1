MODEL_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../model)
MODEL_BUILD := $(abspath $(or $(BUILD),$(MODEL_SOURCE)/../build))/model
MODEL_NAMES := tlb_messages tlb_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# each fault switch and the property that must fail when it is false
MODEL_FAULTS := \
    tlb_messages:FIX_DR2:every@owed@wake-up@is@recorded \
    tlb_messages:FIX_DR4:hit@on@a@purged@translation@after@pg_ack \
    tlb_messages:FIX_51:walker@installs@a@purged@translation \
    tlb_messages:FIX_MR1:no@L2@request@is@raised@in@the@start@cycle@of@a@purge \
    tlb_messages:FIX_MR2:deadlock \
    tlb_pipeline:FIX_DR2:every@owed@wake-up@is@recorded@once \
    tlb_pipeline:FIX_DR3:walker@and@purge@are@granted@within@the@guard@bound \
    tlb_pipeline:FIX_DR4:hit@on@a@purged@translation@after@pg_ack \
    tlb_pipeline:FIX_51:walker@installs@a@purged@translation \
    tlb_pipeline:FIX_53:a@miss@is@made@stale@by@one@purge@at@most \
    tlb_pipeline:FIX_MR1:no@L2@request@is@raised@in@the@start@cycle@of@a@purge \
    tlb_pipeline:FIX_MR2:a@waiting@walker@is@owed@its@beat

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur (apt-get install -y rumur)" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found" >&2; exit 1; }

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	    if ! { $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m \
	           && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; }; then \
	        echo "model $$name: FAIL (model does not build)"; failed=1; continue; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    log=$(MODEL_BUILD)/$$name.log; \
	    states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'); \
	    if [ "$$code" = 0 ] && grep -q 'No error found' $$log; then \
	        echo "model $$name: PASS ($$states, $$seconds s wall)"; \
	    elif [ "$$code" = 124 ]; then \
	        echo "model $$name: FAIL (no verdict within $(MODEL_TIMEOUT) s)"; failed=1; \
	    else \
	        echo "model $$name: FAIL (exit $$code, see $$log)"; \
	        sed -n '/error trace for the error/,+2p' $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# every fault version must fail, on its own property
model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	    name=$${fault%%:*}; rest=$${fault#*:}; switch=$${rest%%:*}; property=$$(echo "$${rest#*:}" | tr '@' ' '); \
	    work=faults/$${name}_$$switch; source=$(MODEL_BUILD)/$$work.m; \
	    sed "s/^  $$switch : true;$$/  $$switch : false;/" $(MODEL_SOURCE)/$$name.m > $$source; \
	    if [ "$$(grep -c "^  $$switch : false;$$" $$source)" != 1 ]; then \
	        echo "model-faults $$name $$switch: FAIL (switch not found in the model)"; failed=1; continue; \
	    fi; \
	    if ! { $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$work.c $$source \
	           && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$work $(MODEL_BUILD)/$$work.c -lpthread; }; then \
	        echo "model-faults $$name $$switch: FAIL (model does not build)"; failed=1; continue; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$work > $(MODEL_BUILD)/$$work.log 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    log=$(MODEL_BUILD)/$$work.log; \
	    states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'); \
	    steps=$$(grep -c '^Rule .* fired\.$$' $$log); \
	    if [ "$$code" = 1 ] && grep -q 'error(s) found' $$log && sed -n '/error trace for the error/,+2p' $$log | grep -qF "$$property"; then \
	        echo "model-faults $$name $$switch: PASS (fails \"$$property\" after $$steps steps, $$states, $$seconds s wall)"; \
	    elif [ "$$code" = 124 ]; then \
	        echo "model-faults $$name $$switch: FAIL (no verdict within $(MODEL_TIMEOUT) s)"; failed=1; \
	    elif [ "$$code" = 0 ]; then \
	        echo "model-faults $$name $$switch: FAIL (fault not caught)"; failed=1; \
	    else \
	        echo "model-faults $$name $$switch: FAIL (exit $$code without the expected counterexample, see $$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
