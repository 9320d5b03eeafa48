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

# run_seal_ring: DEF for the die size, seal ring GDS, log
run_seal_ring = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                python3 flow/seal_ring.py $(1) $(2) > $(3) 2>&1

# run_stream: database, seal ring, GDS, log
run_stream = THREADS=$(THREADS) STREAM_ODB=$(1) STREAM_SEAL=$(2) STREAM_GDS=$(3) \
             $(LAYOUT_EXE) -exit tools/gds.tcl > $(4) 2>&1

# run_equiv: file list, netlist, output folder
run_equiv  = THREADS=$(THREADS) bash tools/equiv.sh $(1) $(2) $(3)
