#!/usr/bin/env bash
# ============================================================================
# sim.sh
# Four-state simulation of a file list
# ============================================================================

set -uo pipefail
file_list=$1
top=$2
log=$3
shift 3

${SIM_EXE:-poppy} sim --threads "${SIM_THREADS:-4}" -nospecify \
    -f "$file_list" --top "$top" "$@" > "$log" 2>&1
