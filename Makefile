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
                 constraints/crowley_shift.sdc
CTS_INPUTS     = $(BUILD)/place/crowley.def $(FLOW_COMMON) flow/cts.tcl

.PHONY: synth floorplan place cts check check-broken FORCE
FORCE:

$(BUILD)/synth.key: FORCE
	@test -f $(FILE_LIST) || { echo "no file list $(FILE_LIST)"; exit 1; }
	$(call content_key,$(SYNTH_INPUTS))
$(BUILD)/floorplan.key: $(BUILD)/synth/crowley.v FORCE
	$(call content_key,$(FLOOR_INPUTS))
$(BUILD)/place.key: $(BUILD)/floorplan/crowley.def FORCE
	$(call content_key,$(PLACE_INPUTS))
$(BUILD)/cts.key: $(BUILD)/place/crowley.def FORCE
	$(call content_key,$(CTS_INPUTS))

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: $(BUILD)/place/crowley.def
	python3 scripts/check_floorplan.py $<

# A copy with history bank 0 turned to face away from its lane strip must
# fail the check, which shows that the check can fail.
check-broken: $(BUILD)/place/crowley.def
	@mkdir -p $(BUILD)/check
	sed -E '/g_history\\\[0\\\]\.u_bank\.u_sram /s/ FS ;/ N ;/' $< > $(BUILD)/check/broken.def
	! python3 scripts/check_floorplan.py $(BUILD)/check/broken.def
include tests/tests.mk
