# ============================================================================
# sim.mk
# Simulator command for the project's own checks
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= $(or $(THREADS),4)

# A runner appends a file list, a top module, a log and its plusargs. The
# runs are four-state, with specify blocks and timing checks off.
export SIM_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) bash tools/sim.sh
