#!/usr/bin/env bash
# ============================================================================
# drc_extra.sh
# The kit's extra DRC rules on a final GDS
# ============================================================================

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/drc_extra.sh GDS OUTPUT_FOLDER" >&2
    exit 1
fi
gds=$(realpath "$1")
output=$2
top=${TOP:-crowley}
threads=${THREADS:-4}
run_mode=${RUN_MODE:-deep}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

# Inputs
for file in "$gds" "$deck"; do
    if [ ! -f "$file" ]; then
        echo "drc_extra: missing $file" >&2
        exit 1
    fi
done
mkdir -p "$output"
output=$(realpath "$output")
report=$output/$top.extra.lyrdb
rm -f "$report" "$output/counts.txt"

# Deck run
# Sign-off runs the main and density rules of the kit, and leaves the extra
# ones out on a die of this size. This runs those extra rules alone.
/usr/bin/time -v -o "$output/time.txt" \
    klayout -b -r "$deck" \
        -rd input="$gds" -rd topcell="$top" \
        -rd report="$report" -rd log="$output/deck.log" \
        -rd threads="$threads" -rd run_mode="$run_mode" \
        > "$output/klayout.log" 2>&1
status=$?
grep -E 'Elapsed|Maximum resident' "$output/time.txt"
if [ $status -ne 0 ]; then
    echo "drc_extra: FAIL, the deck exited $status (see $output/klayout.log)" >&2
    exit 1
fi
if [ ! -s "$report" ] || ! grep -q 'Number of DRC errors for maximum rule set' "$output/klayout.log"; then
    echo "drc_extra: FAIL, the deck left no report or no total" >&2
    exit 1
fi

# Markers by rule
# Exit 2 on markers, so that a make target fails on them as on a deck that
# did not run (exit 1).
grep -E '^Rule .*: [0-9]+ error' "$output/klayout.log" \
    | sed -E 's/^Rule (.*): ([0-9]+) error.*/\1 \2/' \
    | awk '$2 > 0' > "$output/counts.txt"
total=$(awk '{sum += $2} END {print sum + 0}' "$output/counts.txt")
cat "$output/counts.txt"
if [ "$total" -gt 0 ]; then
    echo "drc_extra: $total markers in $(wc -l < "$output/counts.txt") rules, report $report"
    exit 2
fi
echo "drc_extra: clean, report $report"
