# Protocol models

BUILD_DIR ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
TIME_LIMIT ?= 300

# Undefined fields keep idle slots and stages canonical, and pack-state off
# trades memory for speed on these small states.
RUMUR_FLAGS = --quiet --threads 4 --deadlock-detection stuck --pack-state off
CFLAGS = -O2 -mcx16

MODELS = messages pipeline

messages_FAULTS = FAULT_DROP_BITMAP FAULT_SILENT_HEADER_DROP
pipeline_FAULTS = FAULT_NO_FORWARD FAULT_NEAR_FORWARD FAULT_NO_EPOCH_FORWARD FAULT_NO_WAIT_CHECK

.PHONY: all faults clean $(MODELS) $(FAULT_RUNS)

all: $(MODELS)

# verify MODEL, RUN NAME, SED SCRIPT, EXPECT (pass or error)
define verify
	@mkdir -p $(BUILD_DIR)
	@echo "$(2): generating from $(1).m"
	@sed -e '$(3)' $(1).m > $(BUILD_DIR)/$(2).m
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD_DIR)/$(2).c $(BUILD_DIR)/$(2).m
	@$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(2) $(BUILD_DIR)/$(2).c -lpthread
	@echo "$(2): checking, at most $(TIME_LIMIT) s"
	@cd $(BUILD_DIR) && start=$$(date +%s) && \
	  { timeout $(TIME_LIMIT) ./$(2) > $(2).log 2>&1; status=$$?; } ; \
	  elapsed=$$(( $$(date +%s) - start )) ; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(2).log | sed 's/^[[:space:]]*//') ; \
	  found=$$(grep -A2 'error trace for the error' $(2).log | sed -n '3s/^[[:space:]]*//p') ; \
	  echo "$(2): exit $$status after $$elapsed s, $$states" ; \
	  if [ -n "$$found" ]; then echo "$(2): $$found"; fi ; \
	  case "$(4)" in \
	    pass) [ $$status -eq 0 ] && grep -q 'No error found' $(2).log ;; \
	    error) [ $$status -eq 1 ] && [ -n "$$found" ] ;; \
	  esac || { echo "$(2): FAIL (expected $(4), log in $(BUILD_DIR)/$(2).log)"; exit 1; } ; \
	  echo "$(2): PASS ($(4))"
endef

messages pipeline:
	$(call verify,$@,$@,,pass)

FAULT_RUNS = $(foreach model,$(MODELS),$(addprefix $(model).,$($(model)_FAULTS)))

faults: $(FAULT_RUNS)

# Each fault run turns one switch on and must end in an error.
$(FAULT_RUNS):
	$(call verify,$(basename $@),$(subst .,_,$@),s/^  $(subst .,,$(suffix $@)) : false;/  $(subst .,,$(suffix $@)) : true;/,error)

clean:
	rm -rf $(BUILD_DIR)
