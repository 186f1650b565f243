# Bench runs outside sign-off, with the probes of tb/rmu_probes.sv bound into the RTL

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 3
BENCH_RUN ?=

# Build, then one run (make bench BENCH_RUN=test=config) or every run of designs/rmu_top.json
bench:
	@BENCH_THREADS=$(BENCH_THREADS) scripts/bench/build.sh $(BENCH_BUILD)
	@BENCH_THREADS=$(BENCH_THREADS) scripts/bench/run.sh $(BENCH_BUILD)/obj/bench $(BENCH_BUILD)/runs $(BENCH_RUN)

# Self-test
# The bench is built once more with the cases' sources bound into the design. Each plusargs case must fail, and
# its log must hold the text of its "expect" line.
BENCH_CASE_SOURCES = $(sort $(wildcard tests/cases/bench/*.sv))
BENCH_CASES = $(sort $(wildcard tests/cases/bench/*.plusargs))

bench-selftest:
	@BENCH_THREADS=$(BENCH_THREADS) scripts/bench/build.sh $(BENCH_BUILD)/selftest $(BENCH_CASE_SOURCES)
	@failed=0; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .plusargs); \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  run=$$(grep -v '^#' $$case | tr -s ' ' ','); \
	  echo "case $$name, expecting: $$expect"; \
	  BENCH_THREADS=1 scripts/bench/run.sh $(BENCH_BUILD)/selftest/obj/bench $(BENCH_BUILD)/selftest/$$name $$run \
	    > /dev/null 2>&1; \
	  log=$(BENCH_BUILD)/selftest/$$name/$$run.log; \
	  if grep -q "^$$run: BENCH PASS" $(BENCH_BUILD)/selftest/$$name/summary.txt; then \
	    echo "  not caught: the run passed"; failed=$$((failed + 1)); \
	  elif grep -q -F "$$expect" $$log; then \
	    grep -E '^case:|%Error|^ERROR' $$log | head -n 3 | sed 's/^/  /'; \
	  else \
	    echo "  not caught as expected:"; tail -n 3 $$log | sed 's/^/  /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(BENCH_CASES)) - failed )) caught, $$failed missed"; \
	test $$failed -eq 0 -a -n "$(BENCH_CASES)"

.PHONY: bench bench-selftest
