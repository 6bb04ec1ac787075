#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs every CI step and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL  $name  ($((SECONDS - started)) s)"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Steps come from the Makefile's ci-steps list
for target in $(make -s ci-steps); do
    step "$target" make "$target"
done

echo
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
