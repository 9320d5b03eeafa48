# ============================================================================
# tests.mk
# Checks run on every landing, and the test command that runs them all
# ============================================================================

include tests/checks.mk

.PHONY: test test-model test-function test-flow test-place-checks test-floorplan \
        test-floorplan-fails test-equiv test-early

SIGNOFF_CONFIG := signoff/crowley.toml

test:
	bash tests/run_tests.sh test-model test-function test-flow test-place-checks \
	    test-floorplan test-floorplan-fails test-equiv test-early \
	    scan-shift scan-shift-fails reset-x reset-x-fails mbist-netlist mbist-netlist-fails \
	    virus-activity virus-activity-fails coef-unit coef-unit-fails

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
