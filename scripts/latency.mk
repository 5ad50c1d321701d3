# ----------------------------------------------------------------------------
# latency.mk
# Latency bound table and its checks
# ----------------------------------------------------------------------------

LATENCY_PYTHON   ?= python3
LATENCY_SCRIPT   := scripts/latency_bound.py
LATENCY_MEASURED := tests/cases/latency_measured_release.csv
LATENCY_ECO2     := tests/cases/latency_measured_eco2.csv
LATENCY_OVER     := tests/cases/latency_measured_over_bound.csv

# ============================================================================
# Latency bound
# ============================================================================

.PHONY: latency-bound latency-bound-check

latency-bound:
	$(LATENCY_PYTHON) $(LATENCY_SCRIPT)

# The over-bound case must fail on its measured figure, not on a crash or an
# unparsed line, so the message is checked as well as the exit status.
latency-bound-check:
	$(LATENCY_PYTHON) $(LATENCY_SCRIPT) --check
	$(LATENCY_PYTHON) $(LATENCY_SCRIPT) --measured $(LATENCY_MEASURED)
	$(LATENCY_PYTHON) $(LATENCY_SCRIPT) --measured $(LATENCY_ECO2) --pipeline eco2
	@output=$$($(LATENCY_PYTHON) $(LATENCY_SCRIPT) --measured $(LATENCY_OVER) 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed $(LATENCY_OVER)"; exit 1; fi; \
	if ! echo "$$output" | grep -q "exceeds the bound"; then \
	  echo "FAIL: $(LATENCY_OVER) failed for another reason"; exit 1; \
	fi; \
	echo "PASS: the check fails on $(LATENCY_OVER)"
