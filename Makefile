# Chehalis-GZC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/chehalis_gzc.toml

include flow/flow.mk

.PHONY: test bench early xcheck xcheck-bad model-test vectors vectors-check macro-check macro-check-bad

# Run the checks that CI runs
test: model-test vectors-check macro-check-bad bench flow early xcheck xcheck-bad macro-check
	@echo "make test: every check passed"

# Build and run the testbench through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Check the placed database's constraints and taps
early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Simulate the synthesized netlist in four states from reset
xcheck: flow-synth
	scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

# Show that the four-state check fails with the resets left unknown
xcheck-bad: flow-synth
	@if scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v +skip_reset > build/xcheck-bad.log; then \
	  echo "xcheck-bad: the check passed with unknown resets"; exit 1; \
	else \
	  echo "xcheck-bad: the check failed with unknown resets, as it must"; \
	fi

# Check the reference model against hand-worked cases
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the test vectors
vectors:
	$(PYTHON) model/gen_cases.py

# Check the committed vectors against their generator
vectors-check:
	$(PYTHON) model/gen_cases.py --check

# Look for the withdrawn SRAM shape in the sources and the build
macro-check:
	$(PYTHON) scripts/check_macros.py

# Show that the shape check fails on a netlist that uses the withdrawn shape
macro-check-bad:
	@if $(PYTHON) scripts/check_macros.py tests/cases/withdrawn_macro; then \
	  echo "macro-check-bad: the check passed a netlist with the withdrawn shape"; exit 1; \
	else \
	  echo "macro-check-bad: the check failed on the bad input, as it must"; \
	fi
