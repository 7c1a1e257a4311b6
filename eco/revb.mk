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
