# CHEST BLOCK
SIGNOFF := signoff run signoff/chest.toml
PYTHON ?= python3

.PHONY: all bench cases units proof paths signoff-a signoff-b ci ci-function ci-function-revb ci-claim-trace ci-units ci-flow ci-early signoff \
  signoff-run signoff-own signoff-sources pin-order $(OWN_CHECKS) clean

all: bench

include flow/flow.mk
include flow/handoff.mk
include eco/revb.mk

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

# Association forms proved equal at the package's TRACKS, as three lemmas
proof:
	formal/run_proof_full.sh

# CI
# Two groups run side by side, the flow on 8 threads and the function checks on 6. Each step runs even when an
# earlier one failed, its log is printed when its group ends, and the last line counts the steps.
CI_FLOW_STEPS := ci-flow ci-early
CI_FUNCTION_STEPS := ci-function ci-function-revb ci-claim-trace ci-units
CI_LOGS := build/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	run_group() { \
	  cores=$$1; shift; \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step NUM_CORES=$$cores >$(CI_LOGS)/$$step.log 2>&1; then \
	      echo pass >$(CI_LOGS)/$$step.result; else echo fail >$(CI_LOGS)/$$step.result; fi; \
	  done; \
	}; \
	run_group 8 $(CI_FLOW_STEPS) & run_group 6 $(CI_FUNCTION_STEPS) & wait; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS); do \
	  echo "==== CI step $$step"; cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function

# Revision B on its patched copy of the RTL, with its own faults in the logic that the patch changes
ci-function-revb: revb-rtl
	signoff run signoff/chest_revb.toml --only lock,design,bench,mutants,faults -j $(NUM_CORES) \
	  --out build/signoff/revb-function

# Claim trace of every bench run against the model, with the plain and the restructured association form, and
# revision B's against revision A's where both take the same case files
TRACE_TESTS = workload latency same_context backpressure prb malformed counts frame_limit tracks settings registers
TRACE_OUT = build/bench_revb

ci-claim-trace: revb-rtl
	$(PYTHON) tb/claim_trace.py --form restructured --tests $(TRACE_TESTS) --out $(TRACE_OUT)/trace-a
	$(PYTHON) tb/claim_trace.py --form plain --tests $(TRACE_TESTS) --out $(TRACE_OUT)/trace-plain \
	  --against $(TRACE_OUT)/trace-a
	$(PYTHON) tb/claim_trace.py --design eco/design_revb.json --tests $(filter-out settings,$(TRACE_TESTS)) \
	  --out $(TRACE_OUT)/trace-b --against $(TRACE_OUT)/trace-a

ci-units: units

ci-flow: flow-ci

ci-early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/ci-early

# SIGN-OFF
# Revision A to GDS with its hold ECO, then the sign-off command and the project's own checks on the closed
# database, then the same for revision B on top of it. Hours long, so it stays out of CI. SIGNOFF_ARGS can add
# --record.
FINAL_DB = $(CLOSURE_RESULTS)/6_final.odb
FINAL_SPEF = $(CLOSURE_RESULTS)/6_final.spef
HOLD_ECO_CELLS = $(FLOW_WORK)/reports/asap7/chest/closure/eco_hold_cells.txt
SIGNOFF_OUT = build/signoff/chest
OWN_CHECKS = own-floorplan own-pins own-vt own-targets own-scan own-reset

signoff: signoff-a signoff-b

signoff-a: flow-finish
	$(MAKE) --no-print-directory flow-hold-eco
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory signoff-own

signoff-b:
	$(MAKE) --no-print-directory revb
	$(MAKE) --no-print-directory revb-signoff
	$(MAKE) --no-print-directory revb-own

signoff-run:
	$(SIGNOFF) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-floorplan:
	openroad -python -exit -no_init scripts/check_floorplan.py $(FINAL_DB) flow/config.mk final

# The pins as frozen with the RTL. The first line of each file names its source database.
own-pins:
	mkdir -p build/checks
	openroad -python -exit -no_init scripts/pin_order.py $(FINAL_DB) build/checks/pin_order.txt
	tail -n +2 doc/pin_order.txt >build/checks/pin_order_frozen.txt
	tail -n +2 build/checks/pin_order.txt | diff build/checks/pin_order_frozen.txt -

# Pin order at RTL freeze, from a routed database
pin-order:
	openroad -python -exit -no_init scripts/pin_order.py $(FINAL_DB) doc/pin_order.txt

own-vt:
	openroad -python -exit -no_init scripts/check_vt.py $(FINAL_DB) $(HOLD_ECO_CELLS)

own-targets:
	$(PYTHON) scripts/check_targets.py $(FINAL_DB) --spef $(FINAL_SPEF)

own-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL_DB)

own-reset:
	$(PYTHON) scripts/reset_sim.py --odb $(FINAL_DB)

# Bump feed points for the sign-off configuration's [power] table, from the routed grid
signoff-sources:
	CHEST_DB=$(abspath $(FINAL_DB)) CHEST_SOURCES=$(abspath build/power_sources.toml) \
	  openroad -exit -no_init flow/bump_sources.tcl

clean: flow-clean

# Worst endpoints of a whole sign-off run in each mode, and the routed association loop, as an excerpt for runs/
PATHS_SOURCE ?= the routed database
PATHS_OUT ?= runs/chest_paths.txt
paths:
	mkdir -p build/paths
	CHEST_MODE=func CHEST_CORNER=SS CHEST_DB=$(abspath $(FINAL_DB)) CHEST_SDC=$(abspath flow/chest.sdc) \
	  CHEST_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef CHEST_WORK=$(abspath build/paths/liberty) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) flow/report_assoc_loop.tcl \
	  >build/paths/assoc_loop.log 2>&1
	$(PYTHON) scripts/path_excerpts.py $(SIGNOFF_OUT) build/paths/assoc_loop.log $(PATHS_OUT) \
	  --source '$(PATHS_SOURCE)'
