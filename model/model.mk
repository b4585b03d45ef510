# Model checks of the page-register protocol and the scheduling pipeline

MODEL_DIR := build/model
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads 4 --colour off --deadlock-detection stuttering

# $(1) run name, $(2) model file, $(3) constants as NAME=VALUE,
# $(4) "pass" or the error text the run must stop on
define model_check
	@echo "model $(1): $(3)"
	sed $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))): [0-9]*;/  $(subst =,: ,$(setting));/') model/$(2) > $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_DIR)/$(1).m \
	    || { echo "model $(1): constant $$setting not found"; exit 1; }; \
	done
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "model $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h -E "states, .* rules fired" $(MODEL_DIR)/$(1).log || true; \
	if [ $$status = 124 ]; then echo "model $(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status = 0 ] && grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$status != 0 ] && grep -q "$(4)" $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): stopped on '$(4)' as expected"; \
	else \
	  echo "model $(1): FAIL, the expected error '$(4)' was not found"; exit 1; \
	fi
endef

.PHONY: model model-tool model-messages model-pipeline model-failures

model: model-messages model-pipeline model-failures

model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)

model-messages: model-tool
	$(call model_check,messages,cts_messages.m,EARLY_RELEASE=0 CHANNEL_CONFIG=0,pass)

model-pipeline: model-tool
	$(call model_check,pipeline_spacing8,cts_pipeline.m,SPACING=8,pass)
	$(call model_check,pipeline_spacing6,cts_pipeline.m,SPACING=6,pass)

# Each of these must stop on its error. The channel-enable run shows the
# deadlock that the specification has yet to resolve.
model-failures: model-tool
	$(call model_check,messages_early_release,cts_messages.m,EARLY_RELEASE=1,RELEASE while a unit of the plane has not left the PHY)
	$(call model_check,messages_channel_enable,cts_messages.m,CHANNEL_CONFIG=1,deadlock)
	$(call model_check,pipeline_spacing5,cts_pipeline.m,SPACING=5,unit granted twice or out of order)
	$(call model_check,pipeline_newest_on_tie,cts_pipeline.m,NEWEST_ON_TIE=1,grant breaks the order of service seen at the key stage)
