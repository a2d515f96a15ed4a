BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

include syn/flow.mk

.PHONY: ci lint test-model budget unit unit-aes unit-ghash unit-port unit-lane unit-sa \
        tb-short tb-short-std tb-short-xpn faults model release

ci: lint test-model budget unit tb-short ci-synth faults

# LINT, BOTH VARIANTS
lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP -Irtl -DSYNTHESIS_LINT --top-module kd_top -GVARIANT=0 rtl/*.v tb/lint/ecp5_stubs.v
	verilator --lint-only -Wno-fatal -Wno-MULTITOP -Irtl -DSYNTHESIS_LINT --top-module kd_top -GVARIANT=1 rtl/*.v tb/lint/ecp5_stubs.v
	@echo "lint: 2 passed, 0 failed"

# MODEL, GCM AND BUDGET CHECKS
test-model:
	$(PYTHON) -m pytest -q tests/test_gcm.py tests/test_model.py

budget:
	$(PYTHON) scripts/budget.py --check doc/specification.rst

# UNIT TESTBENCHES
unit: unit-aes unit-ghash unit-port unit-lane unit-sa unit-host unit-pause

unit-aes:
	$(PYTHON) tb/unit/aes/aes_test.py --build $(BUILD)/unit/aes

unit-ghash:
	$(PYTHON) tb/unit/ghash/run_ghash.py

unit-port:
	BUILD=$(BUILD)/unit/port sh tb/unit/port/run.sh

unit-lane:
	$(PYTHON) tb/unit/lane/run_lane.py

unit-sa:
	sh tb/unit/sa/run.sh

# TOP-LEVEL TESTBENCH, SHORT SUITE
tb-short: tb-short-std tb-short-xpn

tb-short-std:
	$(PYTHON) -m pytest -q -m top tests/test_top.py -k std

tb-short-xpn:
	$(PYTHON) -m pytest -q -m top tests/test_top.py -k xpn

# PLANTED FAULTS
faults:
	$(PYTHON) scripts/faults.py check

# PROTOCOL MODELS, OUTSIDE CI
model:
	sh model/murphi/run.sh
