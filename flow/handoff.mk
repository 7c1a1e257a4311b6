# HAND-OFF VIEWS
# Included by the top Makefile after flow/flow.mk. Revision B passes its own database and folder, for example
# make handoff HANDOFF_DB=build/eco/6_final.odb HANDOFF_DIR=build/handoff_b
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN = $(HANDOFF_DIR)/run

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/chest,.v .lef .spef)
HANDOFF_SDCS = $(HANDOFF_DIR)/chest_func.sdc $(HANDOFF_DIR)/chest_shift.sdc
HANDOFF_LIBS = $(HANDOFF_DIR)/chest_slow.lib $(HANDOFF_DIR)/chest_fast.lib
HANDOFF_PINS = $(HANDOFF_DIR)/chest_pins.txt

HANDOFF_SESSION = CHEST_DB=$(abspath $(HANDOFF_DB)) CHEST_VIEWS=$(abspath $(HANDOFF_DIR)) \
  CHEST_RUN=$(abspath $(HANDOFF_RUN))
HANDOFF_ORFS = $(ORFS) run LOG_DIR=$(abspath $(HANDOFF_RUN))

.PHONY: handoff handoff-views

# Each OpenROAD session holds the whole block, so the views are written one after another.
.NOTPARALLEL: handoff-views

handoff: $(HANDOFF_DIR)/chest.gds handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_PINS)

$(HANDOFF_DIR)/chest.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS) &: $(HANDOFF_DB) flow/write_views.tcl
	mkdir -p $(HANDOFF_RUN)
	$(HANDOFF_SESSION) $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views

# Both corners are loaded, so the port budgets' reference registers are chosen as in the flow.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/chest_%.sdc: $(HANDOFF_DB) $(HANDOFF_DIR)/chest.spef flow/chest.sdc flow/write_sdc_view.tcl
	$(HANDOFF_SESSION) CHEST_MODE=$* \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_sdc_view.tcl) RUN_LOG_NAME_STEM=sdc_$*

# write_timing_model counts an input's driving cell into every arc, so the models read a copy of the SDC without it.
$(HANDOFF_RUN)/chest_model.sdc: flow/chest.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< >$@
	! grep -n set_driving_cell $@

# One corner a session: with both loaded, the fast model would get the slow clock-to-output. The models time mode
# func, where case analysis holds scan_en and test_mode, so these two ports have no arcs.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/chest_%.lib: $(HANDOFF_DB) $(HANDOFF_RUN)/chest_model.sdc flow/write_timing_view.tcl
	$(HANDOFF_SESSION) CHEST_CORNER=$* CHEST_MODE=func CHEST_VIEW_SDC=$(abspath $(HANDOFF_RUN)/chest_model.sdc) \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_timing_view.tcl) RUN_LOG_NAME_STEM=timing_$*

$(HANDOFF_PINS): $(HANDOFF_DB) scripts/pin_order.py
	mkdir -p $(@D)
	openroad -python -exit -no_init scripts/pin_order.py $(HANDOFF_DB) $@
