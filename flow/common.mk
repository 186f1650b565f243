# Flow settings for every level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

YOSYS ?= yosys
OPENROAD ?= openroad
NUM_THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Kit views
# asap7_libs(corner, flavours) lists every Liberty file of the flavours (LVT RVT SLVT) at one corner (SS TT FF).
asap7_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
vt_suffix = $(patsubst %VT,%,$(1))
asap7_lefs = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef)

# Synthesis defaults
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
SYNTH_ABC_DRIVER = BUFx2_ASAP7_75t_R
SYNTH_ABC_LOAD = 3.9
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_R L
SYNTH_BUFFER = BUFx2_ASAP7_75t_R A Y
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN = 8
SYNTH_BLACKBOXES =
SYNTH_UNGATED =
SYNTH_VARS = SYNTH_TOP SYNTH_FILES SYNTH_PARAMS SYNTH_BLACKBOXES SYNTH_LIBS SYNTH_ABC_LIBS SYNTH_DFF_LIB \
  SYNTH_DONT_USE SYNTH_ABC_DELAY SYNTH_ABC_DRIVER SYNTH_ABC_LOAD SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER \
  SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_MIN SYNTH_UNGATED SYNTH_NETLIST SYNTH_REPORTS

# Stage settings
# stage_env(names) gives NAME='value' words, for env and for the stamps alike.
stage_env = $(foreach name,$(1),$(name)='$($(name))')

# Content stamps
# write_stamp(stamp, files, names) rewrites the stamp only when the files' content or the settings change, so a
# fresh checkout with new dates rebuilds nothing.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d' ' -f1; printf '%s\n' $(call stage_env,$(3)); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Stage runners
# Each stage runs in a fresh session with its settings in the environment, and its log is kept in the build folder.
define run_yosys
	@mkdir -p $(dir $(2))
	@echo "yosys $(notdir $(1)) > $(2)"
	@start=$$SECONDS; env $(call stage_env,$(3)) $(YOSYS) -q -l $(2) -c $(1) > /dev/null 2>&1 \
	  || { tail -n 30 $(2); echo "FAILED: $(notdir $(1)), see $(2)"; exit 1; }; \
	  echo "  done in $$((SECONDS - start)) s"
endef

define run_openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(notdir $(1)) > $(2)"
	@start=$$SECONDS; env $(call stage_env,$(3)) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(1) \
	  > $(2) 2>&1 || { tail -n 30 $(2); echo "FAILED: $(notdir $(1)), see $(2)"; exit 1; }; \
	  echo "  done in $$((SECONDS - start)) s"
endef

FORCE:
.PHONY: FORCE
