# REVISION B RTL
# Revision A builds from rtl/ as frozen. Revision B is rtl/ with eco/chest_revb.patch applied, in a copy.
# eco/design_revb.json, which the revision B sign-off configuration names, is written by eco/design_revb.py, and
# revb-rtl fails when the committed file no longer matches what the generator writes from design.json.
REVB_DIR = build/revb
REVB_PATCH = eco/chest_revb.patch
REVB_DESIGN = eco/design_revb.json

.PHONY: revb-rtl revb-design revb-units

revb-rtl:
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVB_DIR)/rtl -i $(abspath $(REVB_PATCH)) \
	  >$(REVB_DIR)/patch.log || { cat $(REVB_DIR)/patch.log; exit 1; }
	@if grep -q -e offset -e fuzz -e reject $(REVB_DIR)/patch.log; then \
	  cat $(REVB_DIR)/patch.log; echo "revb-rtl: $(REVB_PATCH) does not apply cleanly"; exit 1; fi
	$(MAKE) --no-print-directory revb-design

revb-design:
	$(PYTHON) eco/design_revb.py design.json $(REVB_DIR)/design.json --rtl $(REVB_DIR)/rtl
	@diff -u $(REVB_DESIGN) $(REVB_DIR)/design.json || \
	  { echo "revb-design: $(REVB_DESIGN) is out of date; copy $(REVB_DIR)/design.json over it"; exit 1; }

# Association unit test on the patched copy, against the model's revision B rules
revb-units: revb-rtl
	$(PYTHON) tests/unit/assoc/run.py --revision B

# REVISION B LAYOUT
# Revision B is synthesized from the patched copy with revision A's settings. flow/eco_cones.py finds the registers
# whose next state changed and writes their new logic, cut at nets that revision A's routed database already has,
# and flow/eco_revb.tcl patches, places and routes it on that database as the flow variant eco, so revision A's
# results stay as they are. Detailed routing repeats exactly only at one thread count, NUM_CORES.
REVB_START ?= $(CLOSURE_RESULTS)/6_final.odb
REVB_FLOW = $(abspath build/revb/flow)
REVB_SYNTH = $(REVB_FLOW)/results/asap7/chest/base/1_2_yosys.v
REVB_RESULTS = $(REVB_FLOW)/results/asap7/chest/eco
REVB_WORK = build/revb_eco/patch
REVB_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REVB_FLOW) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(REVB_FLOW_ARGS)
REVB_SIGNOFF_OUT = build/signoff/revb

.PHONY: revb revb-synth revb-patch revb-route revb-finish revb-check revb-signoff revb-own revb-paths

revb: revb-finish revb-check

revb-synth: revb-rtl
	$(REVB_ORFS) VERILOG_FILES="$(abspath $(REVB_DIR)/rtl/chest_pkg.sv) \
	  $$(ls $(abspath $(REVB_DIR)/rtl)/*.sv | grep -v /chest_pkg.sv | tr '\n' ' ')" synth

revb-patch: revb-synth
	$(PYTHON) flow/eco_cones.py --start $(REVB_START) --netlist $(REVB_SYNTH) --work $(REVB_WORK)

# The patch is placed on the database (eco_revb.tcl), its touched nets are routed in a scratch database with every
# other net held (eco_route_held.tcl), in up to four rounds, each of which also routes the held nets that the
# round before ran into, and their wiring is copied back before fill (eco_revb_wires.tcl).
REVB_ECO_ENV = CHEST_ECO_START=$(abspath $(REVB_START)) CHEST_ECO_DEF=$(REVB_RESULTS)/eco_placed.def \
  CHEST_ECO_TOUCHED=$(REVB_RESULTS)/eco_touched.txt CHEST_ECO_ROUTED_DEF=$(REVB_RESULTS)/eco_routed.def \
  CHEST_ECO_ROUTED_NETS=$(REVB_RESULTS)/eco_routed.txt CHEST_ECO_RELEASED=$(REVB_RESULTS)/eco_released.txt \
  CHEST_ECO_NEW_CELLS=$(REVB_RESULTS)/eco_new_cells.txt

# The router's check then runs around the routed nets on the database, and the markers between them and other nets
# are mended by lengthening wire ends or moving area patches (eco_spacing_check.tcl, eco_spacing_patch.tcl), in up
# to four rounds; the fifth check must find none.
REVB_SPACING_ENV = $(REVB_ECO_ENV) CHEST_ECO_PATCHED=$(REVB_RESULTS)/eco_patched.txt \
  CHEST_ECO_SPACING_MARKERS=$(REVB_RESULTS)/eco_spacing_markers.txt CHEST_ECO_SPACING_PLAN=$(REVB_RESULTS)/eco_spacing_plan.txt

revb-route: revb-patch
	CHEST_ECO_START=$(abspath $(REVB_START)) CHEST_ECO_PATCH=$(abspath $(REVB_WORK)/patch.tcl) \
	  $(REVB_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_revb.tcl) RUN_LOG_NAME_STEM=eco_revb
	rm -f $(REVB_RESULTS)/eco_released.txt
	for round in 1 2 3 4; do \
	  $(REVB_ECO_ENV) $(REVB_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_route_held.tcl) \
	    RUN_LOG_NAME_STEM=eco_route_held_$$round && break; \
	  test $$round -lt 4 && grep -q "held nets released for the next round" \
	    $(REVB_FLOW)/logs/asap7/chest/eco/eco_route_held_$$round.log || exit 1; \
	done
	$(REVB_ECO_ENV) $(REVB_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_revb_wires.tcl) \
	  RUN_LOG_NAME_STEM=eco_revb_wires
	cp $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/eco_unpatched.odb
	rm -f $(REVB_RESULTS)/eco_spacing_plan.txt $(REVB_RESULTS)/eco_patched.txt
	for round in 1 2 3 4 5; do \
	  $(REVB_SPACING_ENV) CHEST_ECO_SPACING_FINAL=$$(test $$round -lt 5 || echo 1) $(REVB_ORFS) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(abspath flow/eco_spacing_check.tcl) RUN_LOG_NAME_STEM=eco_spacing_check_$$round || exit 1; \
	  test -s $(REVB_RESULTS)/eco_spacing_markers.txt || break; \
	  $(REVB_SPACING_ENV) $(REVB_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_spacing_patch.tcl) \
	    RUN_LOG_NAME_STEM=eco_spacing_patch_$$round || exit 1; \
	done
	rm -f $(REVB_RESULTS)/eco_placed.def $(REVB_RESULTS)/eco_routed.def $(REVB_RESULTS)/eco_unpatched.odb

revb-finish: revb-route
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	$(REVB_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The enable flop's clock-gate leaf and scan chain
revb-check:
	openroad -python -exit -no_init scripts/check_revb_flop.py $(REVB_RESULTS)/6_final.odb --start $(REVB_START)

revb-signoff:
	signoff run signoff/chest_revb.toml -j $(NUM_CORES) --out $(REVB_SIGNOFF_OUT) -D revb_start=$(REVB_START) \
	  $(SIGNOFF_ARGS)

# The project's own checks on revision B's database. It keeps revision A's RVT flops, which the hold ECO's report
# names.
revb-own:
	$(MAKE) --no-print-directory signoff-own FINAL_DB=$(REVB_RESULTS)/6_final.odb FINAL_SPEF=$(REVB_RESULTS)/6_final.spef

# Worst paths of revision B's sign-off run and its routed association loop
revb-paths:
	$(MAKE) --no-print-directory paths FINAL_DB=$(REVB_RESULTS)/6_final.odb SIGNOFF_OUT=$(REVB_SIGNOFF_OUT) \
	  PATHS_OUT=runs/chest_revb_paths.txt PATHS_SOURCE='the routed database of revision B'
