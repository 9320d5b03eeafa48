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

# SIM_SDF (such as max:tb.dut=FILE) annotates delays and turns the specify
# blocks on. Timing checks then report their violations beside the log and
# leave the notifiers alone, so that a synchronizer's first stage does not
# turn the run unknown.
timing=(-nospecify)
if [ -n "${SIM_SDF:-}" ]; then
    timing=(-sdf "$SIM_SDF" -tchk_report "${log%.log}_checks.txt")
fi

${SIM_EXE:-poppy} sim --threads "${SIM_THREADS:-4}" "${timing[@]}" \
    -f "$file_list" --top "$top" "$@" > "$log" 2>&1
