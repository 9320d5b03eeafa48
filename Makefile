# ============================================================================
# Makefile
# Crowley-ASRC implementation flow
# ============================================================================

include tools/tools.mk

THREADS   ?= 4
FILE_LIST ?= rtl/files.f
BUILD     := build/flow

export THREADS BUILD

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on dates. Each
# key file is rewritten only when the hash of those inputs differs.
define content_key
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Sources in the file list count from the project root, or else from the
# list's own folder.
rtl_sources = $(FILE_LIST) $(shell for file in $$(sed -e 's|//.*||' -e 's|\#.*||' -e '/^\s*[+-]/d' $(FILE_LIST) 2>/dev/null); \
                do if [ -e $$file ]; then echo $$file; else echo $(dir $(FILE_LIST))$$file; fi; done)

FLOW_COMMON   := flow/setup.tcl
SYNTH_INPUTS   = $(rtl_sources) tools/synth.tcl constraints/crowley_func.sdc \
                 constraints/crowley_at_speed.sdc constraints/crowley_board.sdc
FLOOR_INPUTS   = $(BUILD)/synth/crowley.v $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl \
                 flow/macros.tcl flow/pdn.tcl flow/scan.tcl
PLACE_INPUTS   = $(BUILD)/floorplan/crowley.def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl \
                 flow/pin_fields.tcl constraints/crowley_shift.sdc
CTS_INPUTS     = $(BUILD)/place/crowley.def $(FLOW_COMMON) flow/cts.tcl flow/clocks.tcl scripts/clock_tree.tcl \
                 flow/pin_fields.tcl flow/modes.tcl $(MODE_SDC)
ROUTE_INPUTS   = $(BUILD)/cts/crowley.def $(FLOW_COMMON) flow/route.tcl flow/modes.tcl flow/clocks.tcl \
                 flow/pin_fields.tcl $(MODE_SDC)
ECO_INPUTS     = $(BUILD)/route/crowley.def $(FLOW_COMMON) flow/eco.tcl flow/modes.tcl flow/eco_lib.tcl \
                 flow/clocks.tcl scripts/clock_tree.tcl $(MODE_SDC)
FINISH_INPUTS  = $(BUILD)/eco/crowley.def $(FLOW_COMMON) flow/finish.tcl flow/modes.tcl flow/eco_lib.tcl \
                 flow/clocks.tcl scripts/clock_tree.tcl flow/pin_fields.tcl $(MODE_SDC)
GDS_INPUTS     = $(BUILD)/final/crowley.def tools/gds.tcl flow/seal_ring.py flow/fill.py \
                 requirements.txt
MODE_SDC       = constraints/crowley_func.sdc constraints/crowley_mbist.sdc \
                 constraints/crowley_shift.sdc constraints/crowley_at_speed.sdc \
                 constraints/crowley_board.sdc

.PHONY: synth floorplan place cts route eco finish gds views signoff clock-table drc-extra \
        drc-topmetal2 check \
        check-broken bank-inputs python-env FORCE
FORCE:

# ----------------------------------------------------------------------------
# Python environment
# ----------------------------------------------------------------------------

# The scripts that import packages beyond the standard library (the fill of
# make gds, the IR maps of make signoff and the model tests of make test) run
# in a virtual environment under build/, which the first goal that needs it
# makes from requirements.txt; a checkout needs only python3 with its venv
# module and access to the package index. The environment is made again
# when requirements.txt changes, and a goal that needs it stops before
# anything else is built if it cannot be made.
PYTHON_ENV := build/python
PYTHON     := $(PYTHON_ENV)/bin/python

python-env:
	@cmp -s requirements.txt $(PYTHON_ENV)/requirements.txt || { \
	    echo "Python environment $(PYTHON_ENV) from requirements.txt"; \
	    rm -rf $(PYTHON_ENV) && python3 -m venv $(PYTHON_ENV) && \
	    $(PYTHON) -m pip install --quiet --disable-pip-version-check -r requirements.txt && \
	    cp requirements.txt $(PYTHON_ENV)/requirements.txt; } || { \
	    echo "Python environment $(PYTHON_ENV): not made"; exit 1; }

$(BUILD)/synth.key: FORCE
	@test -f $(FILE_LIST) || { echo "no file list $(FILE_LIST)"; exit 1; }
	$(call content_key,$(SYNTH_INPUTS))
$(BUILD)/floorplan.key: $(BUILD)/synth/crowley.v FORCE
	$(call content_key,$(FLOOR_INPUTS))
$(BUILD)/place.key: $(BUILD)/floorplan/crowley.def FORCE
	$(call content_key,$(PLACE_INPUTS))
$(BUILD)/cts.key: $(BUILD)/place/crowley.def FORCE
	$(call content_key,$(CTS_INPUTS))
$(BUILD)/route.key: $(BUILD)/cts/crowley.def FORCE
	$(call content_key,$(ROUTE_INPUTS))
$(BUILD)/eco.key: $(BUILD)/route/crowley.def FORCE
	$(call content_key,$(ECO_INPUTS))
$(BUILD)/finish.key: $(BUILD)/eco/crowley.def FORCE
	$(call content_key,$(FINISH_INPUTS))
$(BUILD)/gds.key: $(BUILD)/final/crowley.def FORCE
	$(call content_key,$(GDS_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/crowley.v

$(BUILD)/synth/crowley.v: $(BUILD)/synth.key
	@mkdir -p $(dir $@)
	$(call run_synth,$(FILE_LIST),constraints/crowley_func.sdc,$(dir $@),$(dir $@)synth.log)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/crowley.def

$(BUILD)/floorplan/crowley.def: $(BUILD)/floorplan.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/floorplan.tcl,$(dir $@)floorplan.log)

place: $(BUILD)/place/crowley.def

$(BUILD)/place/crowley.def: $(BUILD)/place.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/place.tcl,$(dir $@)place.log)

cts: $(BUILD)/cts/crowley.def

$(BUILD)/cts/crowley.def: $(BUILD)/cts.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/cts.tcl,$(dir $@)cts.log)

route: $(BUILD)/route/crowley.def

$(BUILD)/route/crowley.def: $(BUILD)/route.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/route.tcl,$(dir $@)route.log)

eco: $(BUILD)/eco/crowley.def

$(BUILD)/eco/crowley.def: $(BUILD)/eco.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/eco.tcl,$(dir $@)eco.log)

finish: $(BUILD)/final/crowley.def

$(BUILD)/final/crowley.def: $(BUILD)/finish.key
	@mkdir -p $(dir $@)
	$(call run_layout,flow/finish.tcl,$(dir $@)finish.log)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

gds: python-env $(BUILD)/final/crowley.gds

$(BUILD)/final/crowley.gds: $(BUILD)/gds.key | python-env
	$(call run_seal_ring,$(BUILD)/final/crowley.def,$(BUILD)/final/seal_ring.gds,$(BUILD)/final/seal_ring.log)
	$(call run_stream,$(BUILD)/final/crowley.odb,$(BUILD)/final/seal_ring.gds,$(BUILD)/final/stream.gds,$(BUILD)/final/gds.log)
	THREADS=$(THREADS) $(PYTHON) flow/fill.py $(BUILD)/final/stream.gds $@ >> $(BUILD)/final/gds.log 2>&1

include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_RUN   := build/signoff/crowley
FINAL_CHECKS  := scan-shift reset-x mbist-netlist virus-activity

# Every check runs, and the target fails at the end if any of them failed:
# the whole sign-off (its figures recorded in runs/signoff.csv), the clock
# report, the IR maps, the virus power comparison, the TopMetal2 rules on the
# final GDS and the scan, reset, MBIST and virus activity checks on the final
# netlist. Each leaves a log in
# $(BUILD), and the last lines of each are printed.
signoff: python-env $(BUILD)/final/crowley.gds views
	@status=0; \
	signoff run signoff/crowley.toml --record > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff.log; \
	python3 scripts/clock_report.py $(BUILD)/final/clock_arrivals.txt \
	    --out $(BUILD)/final/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory clock-table || status=1; \
	$(PYTHON) scripts/ir_maps.py $(SIGNOFF_RUN)/ir $(BUILD)/final/ir || status=1; \
	$(MAKE) --no-print-directory virus-power-runs virus-power \
	    POWER_DEF=$(BUILD)/final/crowley.def > $(BUILD)/virus_power.log 2>&1 || status=1; \
	tail -4 $(BUILD)/virus_power.log; \
	$(MAKE) --no-print-directory drc-topmetal2 > $(BUILD)/drc_topmetal2.log 2>&1 || status=1; \
	tail -6 $(BUILD)/drc_topmetal2.log; \
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) NETLIST=$(BUILD)/final/crowley.v \
	    CHAINS=$(BUILD)/place/scan_chains.txt > $(BUILD)/netlist_checks.log 2>&1 || status=1; \
	grep -E '^(SCAN|RESET|MBIST|VIRUS)|FAIL|Error' $(BUILD)/netlist_checks.log; \
	echo "make signoff: exit $$status"; \
	exit $$status

# clk_core arrivals by flow step, unit, strip and branch, with the paths to
# the earliest and latest sinks, from the dumps that the stages write.
CLOCK_STEPS = built=cts/clock_tree_built.txt sharpened=cts/clock_tree_sharpened.txt \
              balanced=cts/clock_tree_balanced.txt repaired=cts/clock_tree.txt \
              routed=eco/clock_tree_routed.txt final=final/clock_tree.txt

clock-table:
	python3 scripts/clock_table.py $(foreach step,$(CLOCK_STEPS),$(subst =,=$(BUILD)/,$(step))) \
	    --out $(BUILD)/final/clock_table.txt > /dev/null

# Sign-off leaves the kit's extra DRC rules out on a die of this size, so
# they run here on their own, on the final GDS.
drc-extra: $(BUILD)/final/crowley.gds
	THREADS=$(THREADS) bash scripts/drc_extra.sh $< $(BUILD)/drc_extra

# The kit's TopMetal2 rules with its recommended rule TM2.bR, and a check of
# the pairs of wide lines that the kit's form of TM2.bR does not mark, on the
# final GDS (scripts/drc_topmetal2.py). Sign-off's DRC passed a GDS whose
# core rings broke TM2.bR.
drc-topmetal2: $(BUILD)/final/crowley.gds | python-env
	$(PYTHON) scripts/drc_topmetal2.py $< $(BUILD)/drc_topmetal2

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: $(BUILD)/place/crowley.def
	python3 scripts/check_floorplan.py $<

# Drivers of the pins that a sign-off run finds over a slew or capacitance
# limit, one table for each corner.
# Sign-off extracts each corner on its own, and the flow's one extraction
# gives these nets slews up to 0.07 ns apart from it, so the tables take
# sign-off's parasitics where they are given.
TRACE_DB        ?= $(BUILD)/final/crowley.odb
TRACE_SIGNOFF   ?= $(SIGNOFF_RUN)
TRACE_SPEF_slow ?= $(BUILD)/final/crowley.spef
TRACE_SPEF_fast ?= $(BUILD)/final/crowley.spef

bank-inputs:
	@mkdir -p $(BUILD)/trace
	$(if $(TRACE_PINS),export TRACE_PINS=$(TRACE_PINS);) \
	TRACE_DB=$(TRACE_DB) TRACE_SPEF=$(TRACE_SPEF_slow) TRACE_SIGNOFF=$(TRACE_SIGNOFF) TRACE_CORNER=slow \
	    TRACE_OUT=$(BUILD)/trace/bank_inputs_slow.txt \
	    $(call run_layout,scripts/bank_input_trace.tcl,$(BUILD)/trace/bank_inputs_slow.log)
	$(if $(TRACE_PINS),export TRACE_PINS=$(TRACE_PINS);) \
	TRACE_DB=$(TRACE_DB) TRACE_SPEF=$(TRACE_SPEF_fast) TRACE_SIGNOFF=$(TRACE_SIGNOFF) TRACE_CORNER=fast \
	    TRACE_OUT=$(BUILD)/trace/bank_inputs_fast.txt \
	    $(call run_layout,scripts/bank_input_trace.tcl,$(BUILD)/trace/bank_inputs_fast.log)

# A copy with history bank 0 turned to face away from its lane strip must
# fail the check, which shows that the check can fail.
check-broken: $(BUILD)/place/crowley.def
	@mkdir -p $(BUILD)/check
	sed -E '/g_history\\\[0\\\]\.u_bank\.u_sram /s/ FS ;/ N ;/' $< > $(BUILD)/check/broken.def
	! python3 scripts/check_floorplan.py $(BUILD)/check/broken.def
include tests/tests.mk
