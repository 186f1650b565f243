# Calaisa-RMU build

.DEFAULT_GOAL := help

include flow/common.mk
include flow/rail.mk
-include flow/top.mk
include flow/top_scan.mk
-include flow/checks.mk
-include flow/sim_checks.mk
include flow/handoff.mk
include flow/bench.mk

# Floorplan check self-test
# Each case damages a copy of the globally placed partition, and the check must fail on every one of them.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/check_floorplan/*.tcl))

check-floorplan-selftest: $(RAIL_BUILD)/3_1_global_place.odb
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  echo "case $$name"; \
	  if env $(call stage_env,FLOW_LEFS) FLOW_DESIGN=rmu_rail FLOW_INPUT=$< CHECK_TARGETS=$(RAIL_TARGETS) \
	       CHECK_SETTINGS='utilisation=58 min_layer=M2 max_layer=M6' CHECK_DAMAGE=$$case \
	       $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(RAIL_BUILD)/logs/selftest_$$name.log 2>&1; then \
	    echo "  not caught: the check passed"; failed=$$((failed + 1)); \
	  else \
	    grep -E '^FAIL' $(RAIL_BUILD)/logs/selftest_$$name.log | head -n 3 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$(( $(words $(FLOORPLAN_CASES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

check-floorplan-selftest: FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))

# Floorplan and scan targets of the placed partition
check-floorplan: rail-check-floorplan

help:
	@echo "model rail-synth rail-floorplan rail-place rail-scan rail-cts rail-route rail-gds rail-abstract rail-final"
	@echo "rail-scan-test rail-scan-selftest top-scan-test top-scan-selftest ci-rail check-floorplan check-floorplan-selftest"
	@echo "top-synth top-floorplan top-place top-cts top-route top-gds top-abstract top-maps"
	@echo "rail-layout-checks top-layout-checks layout-checks-selftest flat-timing fourstate idle-power sim-checks-selftest"
	@echo "signoff handoff scan-chains scan-chains-selftest"

.PHONY: check-floorplan check-floorplan-selftest help

# Protocol models, outside CI: rumur from Debian's packages
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MAKE) -C model all faults

.PHONY: model

# Full sign-off
# Every level is rebuilt to GDS, the partition is signed off before the top, and the project's own scripts
# follow. Each step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT = build/signoff
PROJECT_CHECKS = rail-scan-test top-scan-test rail-layout-checks top-layout-checks flat-timing fourstate idle-power

signoff:
	@failed=""; \
	$(MAKE) rail-final top-gds || failed="$$failed build"; \
	signoff run signoff/rmu_rail.toml --out $(SIGNOFF_OUT)/rmu_rail 2>&1 | tee $(SIGNOFF_OUT)-rmu_rail.txt; \
	tail -n 1 $(SIGNOFF_OUT)-rmu_rail.txt | grep -q 'SIGNOFF PASS' || failed="$$failed rmu_rail"; \
	signoff run signoff/rmu_top.toml --out $(SIGNOFF_OUT)/rmu_top 2>&1 | tee $(SIGNOFF_OUT)-rmu_top.txt; \
	tail -n 1 $(SIGNOFF_OUT)-rmu_top.txt | grep -q 'SIGNOFF PASS' || failed="$$failed rmu_top"; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: signoff
