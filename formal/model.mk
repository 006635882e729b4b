MODEL_BUILD := build/formal
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

# each deliberate fault and the properties that may catch it first, since the search runs on several threads
MESSAGES_FAULTS := 1:data|ownership 2:ownership 3:data|ownership 4:order 5:deadlock 6:ownership 7:ownership 8:data
HAZARD_PIPELINE_FAULTS := 1:data|ownership 2:ownership 3:ownership 4:order 5:deadlock 6:deadlock 7:ownership 8:data

model_fault_number = $(word 1,$(subst :, ,$(1)))
model_fault_property = $(word 2,$(subst :, ,$(1)))

$(foreach item,$(MESSAGES_FAULTS),\
  $(eval MODEL_PROPERTY_messages_fault$(call model_fault_number,$(item)) := $(call model_fault_property,$(item))))
$(foreach item,$(HAZARD_PIPELINE_FAULTS),\
  $(eval MODEL_PROPERTY_hazard_pipeline_fault$(call model_fault_number,$(item)) := $(call model_fault_property,$(item))))

MODEL_CHECKS := messages hazard_pipeline \
  $(foreach item,$(MESSAGES_FAULTS),messages_fault$(call model_fault_number,$(item))) \
  $(foreach item,$(HAZARD_PIPELINE_FAULTS),hazard_pipeline_fault$(call model_fault_number,$(item)))

.PHONY: model model-tools model-force
.SECONDARY: $(foreach name,$(MODEL_CHECKS),$(addprefix $(MODEL_BUILD)/$(name),.m .c .checker))

model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.verdict)
	@cat $^

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@command -v flock > /dev/null || { echo "model: flock not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

$(MODEL_BUILD)/%.m: formal/%.m | model-tools
	cp $< $@

# a fault copy must differ from the model in its fault constant alone
$(MODEL_BUILD)/messages_fault%.m: formal/messages.m | model-tools
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@ || { rm -f $@; echo "model: cannot set fault $* in $@"; exit 1; }

$(MODEL_BUILD)/hazard_pipeline_fault%.m: formal/hazard_pipeline.m | model-tools
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@ || { rm -f $@; echo "model: cannot set fault $* in $@"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $< > $(MODEL_BUILD)/$*.rumur.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$*.rumur.log; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# runs take a lock, so that make -j compiles side by side but checks one model at a time;
# a check without a verdict (time-out, crash, wrong error) fails
$(MODEL_BUILD)/%.verdict: $(MODEL_BUILD)/%.checker model-force
	@rm -f $@
	@status=0; \
	flock $(MODEL_BUILD)/run.lock timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary="$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ')"; \
	first="$$(grep -m1 -E 'Assertion failed|invariant ".*" failed|liveness property ".*" violated|cover ".*" not hit' $(MODEL_BUILD)/$*.log)"; \
	property="$(MODEL_PROPERTY_$*)"; \
	if [ -z "$$property" ] && echo "$*" | grep -q '_fault'; then \
	  echo "model: $* FAILED, no expected property is listed for this fault"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, no verdict within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$$property" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* passed:$$summary" > $@; \
	  else \
	    echo "model: $* FAILED (exit $$status): $$first"; \
	    echo "model: trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -eq 1 ] && echo "$$first" | grep -qE "($$property):"; then \
	  echo "model: $* caught, $$(echo "$$first" | grep -oE "($$property):[^\"]*" | head -1),$$summary" > $@; \
	else \
	  echo "model: $* FAILED, expected a $$property error (exit $$status): $$first"; exit 1; \
	fi

model-force:
