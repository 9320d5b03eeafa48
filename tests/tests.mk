# ============================================================================
# tests.mk
# Checks run on every landing, and the test command that runs them all
# ============================================================================

include tests/checks.mk

.PHONY: test test-model test-function test-flow test-place-checks test-floorplan \
        test-floorplan-fails test-equiv test-early drc-topmetal2-bars drc-topmetal2-fails

SIGNOFF_CONFIG := signoff/crowley.toml

test:
	bash tests/run_tests.sh test-model test-function test-flow test-place-checks \
	    test-floorplan test-floorplan-fails test-equiv test-early \
	    scan-shift scan-shift-fails reset-x reset-x-fails mbist-netlist mbist-netlist-fails \
	    virus-activity virus-activity-fails coef-unit coef-unit-fails \
	    drc-topmetal2-bars drc-topmetal2-fails

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------

test-model: python-env
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

test-flow: $(BUILD)/place/crowley.def

test-place-checks: $(BUILD)/place/crowley.def
	$(call run_layout,flow/checks.tcl,$(BUILD)/place/checks.log)

test-floorplan: check

test-floorplan-fails: check-broken

test-equiv: $(BUILD)/place/crowley.v
	$(call run_equiv,$(FILE_LIST),$<,$(BUILD)/equiv)

test-early: $(BUILD)/place/crowley.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# ----------------------------------------------------------------------------
# TopMetal2 rules
# ----------------------------------------------------------------------------

# The check that make drc-topmetal2 runs on the final GDS, on two 200 um
# TopMetal2 lines drawn by tests/drc/topmetal2_bars.py. Two 12 um lines 5 um
# apart must pass. Two 12 um lines 4 um apart, as the core ring's sides were,
# must give the wide pair marker, and a 3 um line 4 um beside a 12 um line
# the marker of the kit's form of TM2.bR; each must end with exit 2 (markers),
# not 1 (a deck that did not run).
DRC_BARS := build/drc_bars

drc-topmetal2-bars: python-env
	@mkdir -p $(DRC_BARS)
	$(PYTHON) tests/drc/topmetal2_bars.py 5.0 $(DRC_BARS)/wide_5um.gds
	$(PYTHON) scripts/drc_topmetal2.py $(DRC_BARS)/wide_5um.gds $(DRC_BARS)/wide_5um

drc-topmetal2-fails: python-env
	@mkdir -p $(DRC_BARS)
	$(PYTHON) tests/drc/topmetal2_bars.py 4.0 $(DRC_BARS)/wide_4um.gds
	$(PYTHON) scripts/drc_topmetal2.py $(DRC_BARS)/wide_4um.gds $(DRC_BARS)/wide_4um \
	    > $(DRC_BARS)/wide_4um.txt; test $$? -eq 2
	grep '^TM2.bR.wide 1 ' $(DRC_BARS)/wide_4um.txt
	$(PYTHON) tests/drc/topmetal2_bars.py 4.0 $(DRC_BARS)/narrow_4um.gds --second-width 3.0
	$(PYTHON) scripts/drc_topmetal2.py $(DRC_BARS)/narrow_4um.gds $(DRC_BARS)/narrow_4um \
	    > $(DRC_BARS)/narrow_4um.txt; test $$? -eq 2
	grep '^TM2.bR 1 ' $(DRC_BARS)/narrow_4um.txt
