# HAND-OFF VIEWS
# Included by the top Makefile after flow/flow.mk. Each revision is handed over from the database and GDS that its
# sign-off configuration names under [files]. HANDOFF_DB and HANDOFF_GDS take their place, and HANDOFF_DIR moves the
# views, for example to try them on a database from global routing:
# make handoff-views HANDOFF_DB=build/flow/results/asap7/chest/base/5_1_grt.odb HANDOFF_DIR=build/handoff_test
HANDOFF_REVISION ?= a
HANDOFF_CONFIG_a = signoff/chest.toml
HANDOFF_CONFIG_b = signoff/chest_revb.toml
HANDOFF_CONFIG ?= $(HANDOFF_CONFIG_$(HANDOFF_REVISION))

signoff_file = $(shell $(PYTHON) -c 'import string, sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); print(string.Template(config.get("files", {}).get(sys.argv[2], "")).substitute(config.get("vars", {})))' $(HANDOFF_CONFIG) $(1))
ifeq ($(origin HANDOFF_DB),undefined)
HANDOFF_DB := $(call signoff_file,odb)
HANDOFF_GDS ?= $(call signoff_file,gds)
endif
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR ?= build/handoff/revision_$(HANDOFF_REVISION)
HANDOFF_RUN = $(HANDOFF_DIR)/run

ifneq ($(filter handoff handoff-views,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_DB),)
$(error handoff: $(HANDOFF_CONFIG) names no files.odb for revision $(HANDOFF_REVISION))
endif
endif

# The flow times slow and fast. The platform also has typical Liberty, so the typical model is written too.
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift

HANDOFF_LAYOUT = $(HANDOFF_DIR)/chest.v $(HANDOFF_DIR)/chest.lef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chest_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chest_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/chest_$(mode).sdc)
HANDOFF_PINS = $(HANDOFF_DIR)/chest_pins.txt
HANDOFF_SOURCE = $(HANDOFF_DIR)/chest_source.txt
HANDOFF_VIEW_SDC = $(HANDOFF_RUN)/chest_views.sdc

HANDOFF_SESSION = CHEST_DB=$(abspath $(HANDOFF_DB)) CHEST_VIEWS=$(abspath $(HANDOFF_DIR)) \
  CHEST_VIEW_SDC=$(abspath $(HANDOFF_VIEW_SDC))
HANDOFF_ORFS = $(ORFS) run LOG_DIR=$(abspath $(HANDOFF_RUN))

.PHONY: handoff handoff-views handoff-revb

# Each OpenROAD session holds the whole block, so the views are written one after another.
.NOTPARALLEL: handoff handoff-views $(HANDOFF_SOURCE)

handoff: $(HANDOFF_DIR)/chest.gds handoff-views $(HANDOFF_SOURCE)

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_PINS)

# Revision B's configuration is read in a make of its own, since prerequisites are expanded as the file is read.
handoff-revb:
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b

$(HANDOFF_DIR)/chest.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) flow/write_views.tcl
	mkdir -p $(HANDOFF_RUN)
	rm -f $(HANDOFF_LAYOUT)
	$(HANDOFF_SESSION) $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views
	test -s $(HANDOFF_DIR)/chest.v
	test -s $(HANDOFF_DIR)/chest.lef

# write_timing_model counts an input's driving cell into every arc, and the top has drivers of its own, so every view
# reads a copy of the SDC without it.
$(HANDOFF_VIEW_SDC): flow/chest.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< >$@
	! grep -n set_driving_cell $@ || { rm -f $@; exit 1; }

# One corner a session: with both loaded, the fast model would get the slow clock-to-output. Each session extracts
# the routed block and writes its own SPEF. The models time mode func, where case analysis holds scan_en and
# test_mode, so these two ports have no arcs.
$(HANDOFF_DIR)/chest_%.lib $(HANDOFF_DIR)/chest_%.spef: $(HANDOFF_DB) $(HANDOFF_VIEW_SDC) flow/write_timing_view.tcl
	mkdir -p $(HANDOFF_RUN)
	rm -f $(HANDOFF_DIR)/chest_$*.lib $(HANDOFF_DIR)/chest_$*.spef
	$(HANDOFF_SESSION) CHEST_CORNER=$* CHEST_MODE=func \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_timing_view.tcl) RUN_LOG_NAME_STEM=timing_$*
	test -s $(HANDOFF_DIR)/chest_$*.lib
	test -s $(HANDOFF_DIR)/chest_$*.spef

# Both corners of the flow are loaded, each with its own SPEF, so the port budgets' reference registers are chosen as
# in the flow.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/chest_%.sdc: $(HANDOFF_DB) $(HANDOFF_DIR)/chest_slow.spef $(HANDOFF_DIR)/chest_fast.spef \
  $(HANDOFF_VIEW_SDC) flow/write_sdc_view.tcl
	rm -f $@
	$(HANDOFF_SESSION) CHEST_MODE=$* \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/write_sdc_view.tcl) RUN_LOG_NAME_STEM=sdc_$*
	test -s $@
	! grep -n set_driving_cell $@ || { rm -f $@; exit 1; }

# The pins must be those frozen with the RTL
$(HANDOFF_PINS): $(HANDOFF_DB) scripts/pin_order.py doc/pin_order.txt
	mkdir -p $(@D)
	openroad -python -exit -no_init scripts/pin_order.py $(HANDOFF_DB) $@ || { rm -f $@; exit 1; }
	mkdir -p $(HANDOFF_RUN)
	tail -n +2 doc/pin_order.txt >$(HANDOFF_RUN)/pin_order_frozen.txt
	tail -n +2 $@ | diff $(HANDOFF_RUN)/pin_order_frozen.txt - || { rm -f $@; exit 1; }

# Database, GDS and commit that the views come from
$(HANDOFF_SOURCE): $(HANDOFF_DIR)/chest.gds $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_PINS)
	mkdir -p $(@D)
	{ echo "revision $(HANDOFF_REVISION)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  sha256sum $(HANDOFF_DB) $(HANDOFF_GDS); } >$@
