# CHEST BLOCK
SIGNOFF := signoff run signoff/chest.toml
PYTHON ?= python3

.PHONY: all bench cases units proof ci ci-function ci-units ci-flow ci-early clean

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
	$(PYTHON) tests/unit/assoc/run.py

# Association forms proved equal by induction at 8 tracks; at 12 the induction has not finished
proof:
	formal/run_proof.sh 8 prove

# CI
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-function ci-units ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function

ci-units: units

ci-flow: flow-ci

ci-early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/ci-early

clean: flow-clean
