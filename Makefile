# CHEST BLOCK
SIGNOFF := signoff run signoff/chest.toml
PYTHON ?= python3

.PHONY: all bench cases units proof ci signoff release clean

all: bench

include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench

cases:
	$(PYTHON) scripts/make_cases.py

units:
	sh tests/unit/regs/run.sh
	sh tests/unit/fft/run.sh
	$(PYTHON) tests/unit/detect/run.py
	$(PYTHON) tests/unit/fit/run_fit_test.py --seed 1
	$(PYTHON) tests/unit/io/run.py

clean: flow-clean
