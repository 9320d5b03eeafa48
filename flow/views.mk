# ============================================================================
# views.mk
# Hand-off views built from the final database
# ============================================================================

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func mbist shift
VIEWS_INPUTS  = $(BUILD)/final/crowley.odb $(BUILD)/final/crowley.gds $(FLOW_COMMON) \
                flow/views.tcl $(MODE_SDC)

# Sign-off scales the one extracted capacitance by these factors for its
# slow and fast corners, and the views follow it.
SLOW_CAP_SCALE := 1.12
FAST_CAP_SCALE := 0.88

VIEW_FILES := $(VIEWS)/crowley.gds $(VIEWS)/crowley.lef $(VIEWS)/crowley_pads.txt \
              $(VIEWS)/crowley.v $(VIEWS)/crowley_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crowley_$(corner).spef $(VIEWS)/crowley_$(corner).sdf) \
              $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/crowley_$(mode)_$(corner).lib)) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/crowley_$(mode).sdc)

.PHONY: views

views: python-env $(VIEWS)/views.sha256

$(BUILD)/views.key: $(BUILD)/final/crowley.gds FORCE
	$(call content_key,$(VIEWS_INPUTS))

# ----------------------------------------------------------------------------
# Stream, abstract, netlists and extraction
# ----------------------------------------------------------------------------

$(VIEWS)/crowley.lef: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final/crowley.gds $(VIEWS)/crowley.gds
	$(call run_layout,flow/views.tcl,$(VIEWS)/die.log)

$(VIEWS)/crowley_typ.spef: $(VIEWS)/crowley.lef

# The header line is the only difference between the corners' files.
define scale_spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(2) PF/' $(VIEWS)/crowley_typ.spef > $(1)
	grep -q '^\*C_UNIT $(2) PF$$' $(1)
endef

$(VIEWS)/crowley_slow.spef: $(VIEWS)/crowley_typ.spef
	$(call scale_spef,$@,$(SLOW_CAP_SCALE))

$(VIEWS)/crowley_fast.spef: $(VIEWS)/crowley_typ.spef
	$(call scale_spef,$@,$(FAST_CAP_SCALE))

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

$(VIEWS)/crowley_func_%.lib: $(VIEWS)/crowley_%.spef
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS)/$*.log)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

$(VIEWS)/views.sha256: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crowley_func_$(corner).lib)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@)
