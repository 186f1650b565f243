# Hand-off of both levels

# Scan chains of the routed levels
# The top reads the partition's table for the length of each chain that passes through a partition.
SCAN_DESCRIPTION_VARS = FLOW_LIBS FLOW_INPUT SCAN_TABLE SCAN_ORDER SCAN_BLOCK_TABLE
RAIL_SCAN_TABLE = $(RAIL_BUILD)/reports/scan_chains.csv
TOP_SCAN_TABLE = $(TOP_BUILD)/reports/scan_chains.csv

$(RAIL_SCAN_TABLE): private FLOW_LIBS =
$(RAIL_SCAN_TABLE): private FLOW_INPUT = $(RAIL_BUILD)/6_final.odb
$(RAIL_SCAN_TABLE): private SCAN_TABLE = $(RAIL_SCAN_TABLE)
$(RAIL_SCAN_TABLE): private SCAN_ORDER = $(RAIL_BUILD)/reports/scan_order.csv
$(RAIL_SCAN_TABLE): private SCAN_BLOCK_TABLE =

$(RAIL_SCAN_TABLE): $(RAIL_BUILD)/6_final.odb scripts/scan/chains.tcl flow/top/clock_root.tcl
	$(call run_openroad,scripts/scan/chains.tcl,$(RAIL_BUILD)/logs/scan_chains.log,$(SCAN_DESCRIPTION_VARS))

$(TOP_SCAN_TABLE): private FLOW_LIBS =
$(TOP_SCAN_TABLE): private FLOW_INPUT = $(TOP_BUILD)/6_final.odb
$(TOP_SCAN_TABLE): private SCAN_TABLE = $(TOP_SCAN_TABLE)
$(TOP_SCAN_TABLE): private SCAN_ORDER = $(TOP_BUILD)/reports/scan_order.csv
$(TOP_SCAN_TABLE): private SCAN_BLOCK_TABLE = $(RAIL_SCAN_TABLE)

$(TOP_SCAN_TABLE): $(TOP_BUILD)/6_final.odb $(RAIL_SCAN_TABLE) scripts/scan/chains.tcl flow/top/clock_root.tcl
	$(call run_openroad,scripts/scan/chains.tcl,$(TOP_BUILD)/logs/scan_chains.log,$(SCAN_DESCRIPTION_VARS))

scan-chains: $(RAIL_SCAN_TABLE) $(TOP_SCAN_TABLE)
	@cat $(RAIL_SCAN_TABLE) $(TOP_SCAN_TABLE)

# The description must fail on a broken chain
# Each case damages the routed partition in memory after it is read. The script must end on its own verdict and
# exit with an error: an error in the case itself would also stop it, and is not counted as caught.
SCAN_CHAIN_CASES = $(sort $(wildcard tests/cases/scan_chains/*.tcl))
SCAN_CHAIN_SELFTEST = $(RAIL_BUILD)/selftest/scan_chains

scan-chains-selftest: $(RAIL_BUILD)/6_final.odb
	@mkdir -p $(SCAN_CHAIN_SELFTEST)
	@failed=0; \
	for case in $(SCAN_CHAIN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  echo "case $$name"; \
	  if env FLOW_LIBS= FLOW_INPUT=$< SCAN_TABLE=$(SCAN_CHAIN_SELFTEST)/$$name.csv SCAN_ORDER=$(SCAN_CHAIN_SELFTEST)/$$name.order.csv \
	       SCAN_DAMAGE=$$case $(OPENROAD) -no_init -no_splash -exit scripts/scan/chains.tcl \
	       > $(SCAN_CHAIN_SELFTEST)/$$name.log 2>&1; then \
	    echo "  not caught: the description was written"; failed=$$((failed + 1)); \
	  elif ! grep -q '^FAIL: ' $(SCAN_CHAIN_SELFTEST)/$$name.log; then \
	    tail -n 3 $(SCAN_CHAIN_SELFTEST)/$$name.log | sed 's/^/  /'; echo "  not caught: the script stopped before its checks"; \
	    failed=$$((failed + 1)); \
	  else \
	    grep -E '^(damage|FAIL)' $(SCAN_CHAIN_SELFTEST)/$$name.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$(( $(words $(SCAN_CHAIN_CASES)) - failed )) caught, $$failed not caught"; \
	test $$failed -eq 0

.PHONY: scan-chains scan-chains-selftest
