# ORFS STAGES
# Included by the top Makefile. Every stage writes its database under build/flow/results/asap7/chest/base.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/chest/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/chest/base
# Detailed routing repeats exactly only at one thread count, so the count is pinned. Its memory barely follows the
# count (run record "Detailed-router memory").
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-finish flow-ci flow-size flow-timing flow-picture flow-clock flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

flow-route:
	$(ORFS) route

flow-finish:
	$(ORFS) finish

# Core size from the synthesized netlist, printed for config.mk
flow-size: flow-synth
	python3 flow/size_core.py $(FLOW_WORK)/reports/asap7/chest/base/synth_stat.txt

# CI: through global placement, then constraints, macros, supplies, floorplan and scan
flow-ci:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks
	! sed -n '/ci_checks: SDC BEGIN/,/ci_checks: SDC END/p' $(FLOW_LOGS)/ci_checks.log | grep -E 'WARNING|ERROR'
	! grep 'ci_checks: FAIL' $(FLOW_LOGS)/ci_checks.log
	grep -q 'ci_checks: pass' $(FLOW_LOGS)/ci_checks.log
	openroad -python -exit -no_init scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb flow/config.mk global
	openroad -python -exit -no_init scripts/check_vt.py $(FLOW_RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_WORK)

# One stage or step again without checking what it depends on, such as flow-do-floorplan or flow-do-3_3_place_gp
flow-do-%:
	$(ORFS) do-$*

# Placed timing at both corners and its summary by unit and register, from FLOW_TIMING_DB
FLOW_TIMING_DB ?= $(FLOW_RESULTS)/3_5_place_dp.odb
FLOW_PATHS = $(FLOW_WORK)/reports/asap7/chest/base/placed_paths.tsv
flow-timing:
	CHEST_DB=$(abspath $(FLOW_TIMING_DB)) CHEST_PATHS=$(FLOW_PATHS) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing
	python3 scripts/triage_timing.py $(FLOW_PATHS)

# Layout picture of the routed database, cells coloured by unit
FLOW_PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
flow-picture:
	openroad -python -exit -no_init scripts/layout_picture.py $(FLOW_PICTURE_DB) runs/chest_layout.png 800

# Clock insertion delay by clock gate and the hold picture, from FLOW_CLOCK_DB
FLOW_CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
flow-clock:
	CHEST_DB=$(abspath $(FLOW_CLOCK_DB)) $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report

# HOLD ECO
# The last hold misses of the routed database: flow/eco_hold.tcl extracts and times it at both flow corners and
# swaps the flop that launches each register input within HOLD_MARGIN ps of a miss at the fast corner to its RVT
# twin, which has the same layout, where that flop keeps HOLD_SETUP_KEEP ps of setup at the slow corner. No cell
# moves and no wire changes. The result is the flow variant closure; its final report and GDS come from the flow's
# own steps.
HOLD_MARGIN = 5
HOLD_SETUP_KEEP = 50
CLOSURE_RESULTS := $(FLOW_WORK)/results/asap7/chest/closure

.PHONY: flow-hold-eco

flow-hold-eco:
	mkdir -p $(CLOSURE_RESULTS)
	CHEST_EXTRACT_DB=$(FLOW_RESULTS)/6_final.odb CHEST_EXTRACT_SPEF=$(CLOSURE_RESULTS)/eco_hold_start.spef \
	  $(ORFS) FLOW_VARIANT=closure run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_hold_extract
	CHEST_HOLD_START=$(FLOW_RESULTS)/6_final.odb CHEST_HOLD_SPEF=$(CLOSURE_RESULTS)/eco_hold_start.spef \
	  CHEST_HOLD_MARGIN=$(HOLD_MARGIN) CHEST_HOLD_SETUP_KEEP=$(HOLD_SETUP_KEEP) \
	  $(ORFS) FLOW_VARIANT=closure run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=eco_hold
	rm -f $(CLOSURE_RESULTS)/eco_hold_start.spef
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=closure do-6_report do-gds
