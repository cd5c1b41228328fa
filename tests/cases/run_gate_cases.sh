#!/usr/bin/env bash
# Gate-level check bad cases
#
# Each folder tests/cases/gate_*/ holds a bad input, the command that runs a check on it
# (command, run from the repository with CASE_OUT set to its output folder) and text
# that the output must hold (expect, one piece a line). A case passes when the check
# exits non-zero and prints every expected piece.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/gate/cases}
export MAKE=${MAKE:-make}
passed=0
failed=0
for case_dir in tests/cases/gate_*/; do
    name=$(basename "$case_dir")
    export CASE_OUT="$out_dir/$name"
    mkdir -p "$CASE_OUT"
    log="$CASE_OUT/run.log"
    echo "case $name: $(head -c 100 "$case_dir/command" | head -1)"
    start=$(date +%s)
    bash -c "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    missing=0
    while IFS= read -r line; do
        [ -n "$line" ] || continue
        if ! grep -qF -- "$line" "$log"; then
            echo "case $name: missing: $line"
            missing=$((missing + 1))
        fi
    done < "$case_dir/expect"
    seconds=$(( $(date +%s) - start ))
    if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
        echo "case $name: PASS (the check failed as expected, exit $status, $seconds s)"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL (exit $status, $missing expected pieces missing, log $log)"
        failed=$((failed + 1))
    fi
done
if [ $((passed + failed)) -eq 0 ]; then
    echo "no case found"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
