# Model checks of the gather protocol

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

# Check one run of a model
#   $(1) run name, $(2) model, $(3) constant settings, $(4) expected error, empty for a pass
# An expected error is matched as fixed text and may hold no comma or quote.
define model_run
	@echo "model: $(1): generating the verifier"
	@sed $(foreach s,$(3),-e 's/^  $(word 1,$(subst =, ,$(s))): [^;]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') \
	  $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	@$(foreach s,$(3),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $(MODEL_OUT)/$(1).m \
	  || { echo "model: $(1): constant $(s) not set"; exit 1; };)
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@echo "model: $(1): checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$(1).log | tail -n 1); \
	error=$$(sed -n '/error trace for the error/{n;n;p;q;}' $(MODEL_OUT)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAILED, no result within $(MODEL_LIMIT) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    echo "model: $(1): FAILED, $${error:-exit status $$status}"; \
	    grep 'not hit' $(MODEL_OUT)/$(1).log || true; \
	    exit 1; \
	  fi; \
	  echo "model: $(1): passed, $$states states in $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! echo "$$error" | grep -qF '$(4)'; then \
	    echo "model: $(1): FAILED, expected '$(4)', got '$${error:-exit status $$status}'"; exit 1; \
	  fi; \
	  echo "model: $(1): counterexample as expected ($(4)), $$states states in $$seconds s"; \
	fi
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get update -qq && apt-get install -y -qq rumur; } && command -v rumur > /dev/null
	@mkdir -p $(MODEL_OUT)

# Check the models as designed
	$(call model_run,messages,messages,FAULT=0,)
	$(call model_run,pipeline,pipeline,FAULT=0,)
	$(call model_run,pipeline_merge,pipeline,BANKS=1 WORDS=2 FAULT=0,)

# Check that each variant gives its counterexample
	$(call model_run,messages_replay_marker,messages,FAULT=1,row reads a value written by another tile)
	$(call model_run,messages_marker_count,messages,FAULT=2,row reads a value written by another tile)
	$(call model_run,messages_bound,messages,FAULT=3,row reads a value written by another tile)
	$(call model_run,messages_payload_reset,messages,FAULT=4,write applied twice or for an access that was answered or never sent)
	$(call model_run,messages_unarmed,messages,FAULT=5,write applied twice or for an access that was answered or never sent)
	$(call model_run,messages_early_request,messages,FAULT=6,access answered with the response of another)
	$(call model_run,messages_response_reset,messages,FAULT=7,access answered with the response of another)
	$(call model_run,messages_close_order,messages,FAULT=8,row of the next tile retires before the tile closes)

	$(call model_run,pipeline_slot_sequence,pipeline,FAULT=1,slot has two owners)
	$(call model_run,pipeline_close_count,pipeline,FAULT=2,deadlock)
	$(call model_run,pipeline_close_order,pipeline,FAULT=3,row of the next tile retires before the tile closes)
	$(call model_run,pipeline_monitor,pipeline,FAULT=4,first-try row above the latency limit)
	$(call model_run,pipeline_marker_count,pipeline,FAULT=5,row reads a value written by another tile)
	$(call model_run,pipeline_free_same_cycle,pipeline,FAULT=6,slot reserved again within 6 edges)
	@echo "model: all runs as expected"
