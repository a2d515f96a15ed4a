BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: ci test-model faults

ci: test-model faults

# MODEL AND GCM CHECKS
test-model:
	$(PYTHON) -m pytest -q tests

# PLANTED FAULTS
faults:
	$(PYTHON) scripts/faults.py check
