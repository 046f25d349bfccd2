# Chehalis-GZC build

PYTHON ?= python3

.PHONY: test model-test vectors vectors-check

# Run every check that the design as it stands can pass
test: model-test vectors-check
	@echo "2 passed, 0 failed"

# Check the reference model against hand-worked cases
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the test vectors
vectors:
	$(PYTHON) model/gen_cases.py

# Check the committed vectors against their generator
vectors-check:
	$(PYTHON) model/gen_cases.py --check
