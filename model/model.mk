PYTHON ?= python3
CASES_BUILD ?= build/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# regenerates into the build folder and fails on any difference from the committed vectors
cases-check:
	rm -rf $(CASES_BUILD)
	$(PYTHON) model/gen_cases.py --out $(CASES_BUILD)
	$(PYTHON) model/check_cases.py tests/cases $(CASES_BUILD)

model-test:
	$(PYTHON) -m pytest -q model/tests
