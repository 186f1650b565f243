# Layout checks and flat timing

CHECK_BUILD ?= build/checks
LAYOUT_CHECK_TARGETS = scripts/layout/targets.tcl

# run_checks(level, scripts, variables) runs each script in a session of its own, prints its verdicts, and fails
# after the last one if any failed or could not run.
define run_checks
	@mkdir -p $(CHECK_BUILD)/$(1)
	@failed=0; \
	for check in $(2); do \
	  log=$(CHECK_BUILD)/$(1)/$$check.log; \
	  echo "$(1) $$check on $(CHECK_INPUT) > $$log"; \
	  if env $(call stage_env,$(3)) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	      scripts/layout/$$check.tcl > $$log 2>&1; then \
	    grep -E '^(PASS|FAIL) ' $$log | sed 's/^/  /'; \
	  else \
	    grep -E '^(PASS|FAIL) |^Error' $$log | sed 's/^/  /'; \
	    grep -qE '^(PASS|FAIL) ' $$log || tail -n 5 $$log | sed 's/^/  /'; \
	    echo "  $$check failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# Partition
# The checks read the routed database and its extracted parasitics. For an earlier stage, name its database and
# global_routing or placement as the parasitics, for example
# make rail-layout-checks RAIL_CHECK_INPUT=build/rmu_rail/5_1_grt.odb RAIL_CHECK_PARASITICS=global_routing
RAIL_CHECK_INPUT ?= $(RAIL_BUILD)/6_final.odb
RAIL_CHECK_PARASITICS ?= $(RAIL_BUILD)/6_final.spef
RAIL_CHECK_CLOCKS = $(CHECK_BUILD)/rail/partition_clocks.tcl
RAIL_CHECK_GATES = $(CHECK_BUILD)/rail/partition_gates.tcl
RAIL_CHECKS = clock_tree gate_advance utilisation slvt
RAIL_LAYOUT_CHECK_VARS = CHECK_LEVEL CHECK_INPUT CHECK_TARGETS CHECK_LIBS_SS CHECK_LIBS_FF CHECK_SDC CHECK_PARASITICS \
  CHECK_CLOCK_LAYER CHECK_RECORD CHECK_GATE_RECORD CHECK_DAMAGE

rail-layout-checks: CHECK_LEVEL = rail
rail-layout-checks: CHECK_INPUT = $(RAIL_CHECK_INPUT)
rail-layout-checks: CHECK_TARGETS = $(LAYOUT_CHECK_TARGETS)
rail-layout-checks: CHECK_LIBS_SS = $(call asap7_libs,SS,$(RAIL_VT))
rail-layout-checks: CHECK_LIBS_FF = $(call asap7_libs,FF,$(RAIL_VT))
rail-layout-checks: CHECK_SDC = $(RAIL_SDC_FUNC)
rail-layout-checks: CHECK_PARASITICS = $(RAIL_CHECK_PARASITICS)
rail-layout-checks: CHECK_CLOCK_LAYER = M5
rail-layout-checks: CHECK_RECORD = $(RAIL_CHECK_CLOCKS)
rail-layout-checks: CHECK_GATE_RECORD = $(RAIL_CHECK_GATES)
rail-layout-checks: CHECK_DAMAGE =
rail-layout-checks:
	$(call run_checks,rail,$(RAIL_CHECKS),$(RAIL_LAYOUT_CHECK_VARS))

# Top
# The partition's internal clock latencies and its gate's advance come from the partition's own checks, and its
# cells from its netlist. The trunk plan is the top flow's.
TOP_CHECK_INPUT ?= $(TOP_BUILD)/6_final.odb
TOP_CHECK_PARASITICS ?= $(TOP_BUILD)/6_final.spef
TOP_CHECK_RAIL_NETLIST ?= $(RAIL_BUILD)/6_final.v
TOP_CHECK_RAIL_LIB_SS ?= $(RAIL_BUILD)/abstract/rmu_rail_SS.lib
TOP_CHECK_RAIL_LIB_FF ?= $(RAIL_BUILD)/abstract/rmu_rail_FF.lib
TOP_CHECK_PLAN ?= flow/top/trunk_plan.tcl
TOP_CHECKS = clock_tree trunk_taps gate_advance utilisation channels slvt
TOP_LAYOUT_CHECK_VARS = CHECK_LEVEL CHECK_INPUT CHECK_TARGETS CHECK_LIBS_SS CHECK_LIBS_FF CHECK_SDC CHECK_PARASITICS \
  CHECK_CLOCK_LAYER CHECK_PARTITION CHECK_PARTITION_CLOCKS CHECK_PARTITION_GATES CHECK_PARTITION_NETLIST CHECK_PLAN \
  CHECK_PREPARE CHECK_DAMAGE
top_check_libs = $(call asap7_libs,$(1),$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) \
  $(TOP_CHECK_RAIL_LIB_$(1))

top-layout-checks: CHECK_LEVEL = top
top-layout-checks: CHECK_INPUT = $(TOP_CHECK_INPUT)
top-layout-checks: CHECK_TARGETS = $(LAYOUT_CHECK_TARGETS)
top-layout-checks: CHECK_LIBS_SS = $(call top_check_libs,SS)
top-layout-checks: CHECK_LIBS_FF = $(call top_check_libs,FF)
top-layout-checks: CHECK_SDC = $(TOP_SDC_FUNC)
top-layout-checks: CHECK_PARASITICS = $(TOP_CHECK_PARASITICS)
top-layout-checks: CHECK_CLOCK_LAYER = M5
top-layout-checks: CHECK_PARTITION = rmu_rail
top-layout-checks: CHECK_PARTITION_CLOCKS = $(RAIL_CHECK_CLOCKS)
top-layout-checks: CHECK_PARTITION_GATES = $(RAIL_CHECK_GATES)
top-layout-checks: CHECK_PARTITION_NETLIST = $(TOP_CHECK_RAIL_NETLIST)
top-layout-checks: CHECK_PLAN = $(TOP_CHECK_PLAN)
top-layout-checks: CHECK_PREPARE =
top-layout-checks: CHECK_DAMAGE =
top-layout-checks:
	$(call run_checks,top,$(TOP_CHECKS),$(TOP_LAYOUT_CHECK_VARS))

.PHONY: rail-layout-checks top-layout-checks

# Self-test
# Every case in tests/cases/layout must be caught, on the databases named as for the checks. Until the top has its
# trunk, SELFTEST_SMALL_TRUNK=1 builds a small one of the self-test's own with a plan to match. SELFTEST_CHECKS
# names the checks whose cases run, for example SELFTEST_CHECKS="gate_advance flat_timing"; all of them by default.
SELFTEST_SMALL_TRUNK ?=
SELFTEST_CHECKS ?=

layout-checks-selftest:
	@SMALL_TRUNK=$(SELFTEST_SMALL_TRUNK) CHECKS="$(SELFTEST_CHECKS)" MAKE="$(MAKE)" scripts/layout/selftest.sh \
	  $(CHECK_BUILD)/selftest

.PHONY: layout-checks-selftest

# Flat timing
# The top's netlist links the partition's netlist into every instance, and each copy reads the partition's SPEF
# under its own path. Each mode and corner is timed in a session of its own. For earlier stages, name the netlists
# and SPEFs on the command line.
STA ?= sta
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(RAIL_BUILD)/6_final.v
FLAT_PARTITION_SPEF ?= $(RAIL_BUILD)/6_final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_CASE ?=
FLAT_VARS = FLAT_TOP FLAT_PARTITION FLAT_LIBS_SS FLAT_LIBS_FF FLAT_SDC_func FLAT_SDC_shift FLAT_TOP_NETLIST \
  FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_CASE CHECK_TARGETS
# The sequential libraries are the run-time copies whose clock gates are timed in shift (flow/top.mk, TOP_ICG_LIB_DIR).
flat_libs = $(call icg_timed_libs,$(call asap7_libs,$(1),$(TOP_VT))) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)

flat-timing: FLAT_TOP = rmu_top
flat-timing: FLAT_PARTITION = rmu_rail
flat-timing: FLAT_LIBS_SS = $(call flat_libs,SS)
flat-timing: FLAT_LIBS_FF = $(call flat_libs,FF)
flat-timing: FLAT_SDC_func = $(TOP_SDC_FUNC) scripts/flat_timing/partitions.func.sdc
flat-timing: FLAT_SDC_shift = $(TOP_SDC_SHIFT) scripts/flat_timing/partitions.shift.sdc
flat-timing: CHECK_TARGETS = $(LAYOUT_CHECK_TARGETS)
flat-timing: $(TOP_ECO_VT_LIBS)
	@mkdir -p $(CHECK_BUILD)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECK_BUILD)/flat/$${mode}_$$corner.log; \
	    echo "flat timing $$mode $$corner > $$log"; \
	    start=$$SECONDS; \
	    if env $(call stage_env,$(FLAT_VARS)) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        FLAT_REPORTS=$(CHECK_BUILD)/flat/$${mode}_$$corner $(STA) -no_init -no_splash -exit \
	        scripts/flat_timing/flat_timing.tcl > $$log 2>&1; then \
	      grep -E '^(PASS|FAIL|setup:|hold:) ' $$log | sed 's/^/  /'; \
	    else \
	      grep -E '^(PASS|FAIL|setup:|hold:) |^Error' $$log | sed 's/^/  /'; \
	      echo "  $$mode $$corner failed"; failed=$$((failed + 1)); \
	    fi; \
	    echo "  done in $$((SECONDS - start)) s"; \
	  done; \
	done; \
	test $$failed -eq 0

.PHONY: flat-timing
