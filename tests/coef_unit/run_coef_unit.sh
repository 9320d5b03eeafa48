#!/usr/bin/env bash
# ============================================================================
# run_coef_unit.sh
# Coefficient generator unit test through the simulator
# ============================================================================

# Exit 0 on a pass, 1 on a mismatch and 2 when the bench cannot run.
set -uo pipefail
sweep=$1
models=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

if [ -z "${SIM_RUN:-}" ]; then
    echo "coef_unit: SIM_RUN is not set; run the test through make"
    exit 2
fi

# File list
mkdir -p "$work"
{
    cat "$models"
    printf '%s\n' "$PWD/rtl/clock_gate.sv" "$PWD/rtl/coef_generator.sv" "$here/coef_unit_tb.sv"
} > "$work/files.f"

# Simulation
log=$work/sim.log
begin=$(date +%s.%N)
eval "$SIM_RUN" '"$work/files.f"' coef_unit_tb '"$log"' \
    '+sweep="$sweep"' +prototype=tests/cases/prototype.hex
status=$?
end=$(date +%s.%N)

# Verdict
grep '^coef_unit:' "$log"
awk -v begin="$begin" -v end="$end" -v path="$log" \
    'BEGIN { printf "coef_unit: %.1f s, log in %s\n", end - begin, path }'

if [ "$status" -eq 0 ] && grep -q '^coef_unit: PASS' "$log"; then
    exit 0
elif grep -q '^coef_unit: FAIL' "$log"; then
    exit 1
fi
echo "coef_unit: no verdict (simulator exit $status)"
tail -n 5 "$log"
exit 2
