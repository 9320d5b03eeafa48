# ============================================================================
# tools.mk
# Tool commands for the implementation flow
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= laypnr

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# run_synth: file list, SDC, output folder, log
run_synth  = THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# run_layout: stage script, log
run_layout = THREADS=$(THREADS) $(LAYOUT_EXE) -exit $(1) > $(2) 2>&1

# run_equiv: file list, netlist, output folder
run_equiv  = THREADS=$(THREADS) bash tools/equiv.sh $(1) $(2) $(3)
