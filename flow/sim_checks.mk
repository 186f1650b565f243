# Four-state and idle-power simulations

SIM_CHECKS_BUILD ?= build/sim_checks

# Four-state simulation
# The RTL is elaborated by Yosys into plain Verilog for Icarus, with the project's SRAM models and the kit cells
# that the RTL instantiates modelled from the typical Liberty.
FOURSTATE_RTL ?= $(TOP_RTL)
FOURSTATE_LIBS = $(call asap7_libs,TT,LVT RVT SLVT)
FOURSTATE_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
FOURSTATE_VARS = FOURSTATE_RTL FOURSTATE_LIBS FOURSTATE_MACROS

fourstate:
	@env $(call stage_env,$(FOURSTATE_VARS)) scripts/fourstate/run.sh $(SIM_CHECKS_BUILD)/fourstate

# Idle power
# The bench's RTL runs give every register's activity, which is set on the flops of the partition and top
# databases by name, and OpenSTA carries it through the logic and clock gates. The specification gives its power
# figures at TT. The routed databases are the default; for an earlier stage, override them on the command line
# with an empty SPEF, for example POWER_RAIL_DB=build/rmu_rail/5_1_grt.odb POWER_RAIL_SPEF=.
POWER_CORNER ?= TT
POWER_RTL ?= $(TOP_RTL)
POWER_RAIL_DB ?= $(RAIL_BUILD)/6_final.odb
POWER_RAIL_SPEF ?= $(RAIL_BUILD)/6_final.spef
POWER_TOP_DB ?= $(TOP_BUILD)/6_final.odb
POWER_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
POWER_RAIL_LIB ?= $(RAIL_BUILD)/abstract/rmu_rail_$(POWER_CORNER).lib
POWER_CELL_LIBS = $(call asap7_libs,$(POWER_CORNER),LVT RVT SLVT)
POWER_SRAM_LIBS = $(foreach sram,$(FOURSTATE_MACROS),$(LIB_DIR)/$(sram).lib)
POWER_RAIL_SDC = $(RAIL_SDC_FUNC)
POWER_TOP_SDC = $(TOP_SDC_FUNC)
POWER_LIMIT_PCT = 15
POWER_VARS = POWER_CORNER POWER_RTL POWER_RAIL_DB POWER_RAIL_SPEF POWER_TOP_DB POWER_TOP_SPEF POWER_RAIL_LIB POWER_CELL_LIBS \
  POWER_SRAM_LIBS POWER_RAIL_SDC POWER_TOP_SDC POWER_LIMIT_PCT NUM_THREADS

idle-power:
	@env $(call stage_env,$(POWER_VARS)) scripts/power/run.sh $(SIM_CHECKS_BUILD)/power

# Self-tests
# Each case is a damage script for the elaborated design or a set of plusargs for the testbench, and names in an
# "expect" line the target that must fail on it.
FOURSTATE_CASES = $(sort $(wildcard tests/cases/fourstate/*))
POWER_CASES = $(sort $(wildcard tests/cases/power/*))

sim-checks-selftest:
	@failed=0; \
	for case in $(FOURSTATE_CASES) $(POWER_CASES); do \
	  name=$$(basename $$case); \
	  expect=$$(awk '$$1 == "#" && $$2 == "expect" {print $$3}' $$case); \
	  work=$(SIM_CHECKS_BUILD)/selftest/$${name%.*}; \
	  mkdir -p $$work; \
	  echo "case $$name, expecting FAIL $$expect"; \
	  case $$case in \
	    */fourstate/*.tcl) env $(call stage_env,$(FOURSTATE_VARS)) FOURSTATE_DAMAGE=$$case \
	      scripts/fourstate/run.sh $$work > $$work/output.log 2>&1;; \
	    */fourstate/*.plusargs) env $(call stage_env,$(FOURSTATE_VARS)) \
	      scripts/fourstate/run.sh $$work $$(grep -v '^#' $$case) > $$work/output.log 2>&1;; \
	    */power/*) env $(call stage_env,$(POWER_VARS)) POWER_CASE=$$case \
	      scripts/power/run.sh $(SIM_CHECKS_BUILD)/power > $$work/output.log 2>&1;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "  not caught: the check passed"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL $$expect " $$work/output.log; then \
	    grep "^FAIL" $$work/output.log | head -n 3 | sed 's/^/  /'; \
	  else \
	    echo "  not caught as expected, exit $$status:"; tail -n 3 $$work/output.log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(FOURSTATE_CASES) $(POWER_CASES)) - failed )) caught, $$failed missed"; \
	test $$failed -eq 0 -a -n "$(FOURSTATE_CASES)" -a -n "$(POWER_CASES)"

.PHONY: fourstate idle-power sim-checks-selftest
