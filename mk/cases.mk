# Reference model and test cases

PYTHON ?= python3
MODEL_CASE_DIR := tests/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) -m model.gen_cases $(MODEL_CASE_DIR)

cases-check:
	$(PYTHON) -m model.gen_cases --check $(MODEL_CASE_DIR)

# pytest is not part of the base image, so it is installed when missing.
model-test:
	@$(PYTHON) -c "import pytest" 2>/dev/null || $(PYTHON) -m pip install --quiet pytest
	mkdir -p build/model
	$(PYTHON) -m pytest -p no:cacheprovider --junitxml=build/model/pytest.xml model/tests
