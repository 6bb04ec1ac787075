#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs every CI step and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# One lane of steps, one after another. Each lane writes its own tally, so
# that two lanes can run side by side.
lane() {
    local tally=$1
    shift
    local passed=0 failed=0
    for name in "$@"; do
        local started=$SECONDS
        if make "$name" >"$log_dir/$name.log" 2>&1; then
            passed=$((passed + 1))
            echo "PASS  $name  ($((SECONDS - started)) s)"
        else
            failed=$((failed + 1))
            echo "FAIL  $name  ($((SECONDS - started)) s)"
            tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
        fi
    done
    echo "$passed $failed" > "$tally"
}

# Shared inputs first, then the released levels and the 1.2 GHz grade side
# by side. Steps come from the Makefile's lists.
lane "$log_dir/setup.tally" $(make -s ci-setup-steps)
lane "$log_dir/released.tally" $(make -s ci-steps) &
released=$!
lane "$log_dir/grade.tally" $(make -s ci-grade-steps) &
grade=$!
wait $released
wait $grade
lane "$log_dir/joined.tally" $(make -s ci-joined-steps)

passed=0
failed=0
for tally in setup released grade joined; do
    if [ ! -s "$log_dir/$tally.tally" ]; then
        echo "FAIL  lane $tally  (no tally written)"
        failed=$((failed + 1))
        continue
    fi
    read -r lane_passed lane_failed < "$log_dir/$tally.tally"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
done

echo
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
