# Scan shift simulation of the top
# Chains 16 and 17 are shifted through the top's netlist. The partitions are stubs with the ports of their RTL
# and unknown outputs, since their own chains are shifted in the partition's test. The cells are modelled from the
# kit's Liberty at TT, as for the partition.
TOP_SIM ?= $(TOP_BUILD)/sim
TOP_SCAN_TEST_NETLIST ?= $(TOP_BUILD)/6_final.v
TOP_SCAN_CHAINS = $(TOP_BUILD)/reports/scan_chains.txt

$(TOP_SIM)/cells.v: $(call asap7_libs,TT,$(TOP_VT))
	@mkdir -p $(dir $@)
	@echo "yosys cell models > $@"
	@$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(TOP_SIM)/cells.log 2>&1

# The netlist and the chain report are checked here rather than named as prerequisites, so that the test never
# starts a stage of the top.
top-scan-test: $(TOP_SIM)/cells.v
	@for file in $(TOP_SCAN_TEST_NETLIST) $(TOP_SCAN_CHAINS); do \
	  test -f $$file || { echo "top-scan-test: $$file is missing"; exit 1; }; \
	done
	@start=$$SECONDS; scripts/scan/top_shift.sh $(TOP_SCAN_TEST_NETLIST) $(TOP_SCAN_CHAINS) $(TOP_SIM)/cells.v \
	  $(TOP_SIM)/shift; echo "top-scan-test: done in $$((SECONDS - start)) s"

# The check must fail on a chain with a broken link
# The damage reads no Liberty, because it needs the connections only.
TOP_SCAN_SELFTEST_DB ?= $(TOP_BUILD)/3_3_scan.odb

top-scan-selftest: $(TOP_SIM)/cells.v
	@for file in $(TOP_SCAN_SELFTEST_DB) $(TOP_SCAN_CHAINS); do \
	  test -f $$file || { echo "top-scan-selftest: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TOP_SIM)/broken
	@env FLOW_LIBS= FLOW_INPUT=$(TOP_SCAN_SELFTEST_DB) SCAN_DAMAGED=$(TOP_SIM)/broken/broken.v SCAN_CHAIN=16 \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_shift/broken_link.tcl > $(TOP_SIM)/broken/damage.log 2>&1 \
	  || { tail -n 20 $(TOP_SIM)/broken/damage.log; exit 1; }
	@grep -E '^(walked|damage)' $(TOP_SIM)/broken/damage.log
	@start=$$SECONDS; \
	if scripts/scan/top_shift.sh $(TOP_SIM)/broken/broken.v $(TOP_SCAN_CHAINS) $(TOP_SIM)/cells.v \
	    $(TOP_SIM)/broken > $(TOP_SIM)/broken/shift.out 2>&1; then \
	  echo "top-scan-selftest: the broken chain passed"; exit 1; \
	elif ! grep -q '^chain 16, cycle' $(TOP_SIM)/broken/shift.out; then \
	  tail -n 20 $(TOP_SIM)/broken/shift.out; echo "top-scan-selftest: the simulation failed without a mismatch on chain 16"; \
	  exit 1; \
	else \
	  grep -E '^(chain|FAIL)' $(TOP_SIM)/broken/shift.out | head -n 4; \
	  echo "top-scan-selftest: broken chain caught in $$((SECONDS - start)) s"; \
	fi

.PHONY: top-scan-test top-scan-selftest
