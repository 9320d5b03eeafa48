#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Runs each test target and counts the results
# ============================================================================

set -u
passed=0
failed=0
failures=()
mkdir -p build/test

for target in "$@"; do
    log=build/test/$target.log
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-22s %s  %4d s  %s\n' "$target" "$result" $(( $(date +%s) - start )) "$log"
    [ "$result" = FAIL ] && tail -n 15 "$log" | sed 's/^/    /'
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
