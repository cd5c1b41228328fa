#!/usr/bin/env bash
# Equivalence bad cases
#
# Each folder tests/cases/eq_*/ holds a make command that proves a patched copy of a
# level's netlist (command) and the line that the proof must print (expect). A case
# passes when the command fails and prints that line.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/eq/cases}
mkdir -p "$out_dir"

passed=0
failed=0
for case_dir in tests/cases/eq_*/; do
    name=$(basename "$case_dir")
    log="$out_dir/$name.log"
    echo "case $name: running the proof"
    eval "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    expected=$(cat "$case_dir/expect")
    if [ "$status" -ne 0 ] && grep -qF -- "$expected" "$log"; then
        echo "case $name: PASS (the command failed as expected, exit $status)"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL (exit $status, '$expected' not printed; log in $log)"
        failed=$((failed + 1))
    fi
done
if [ $((passed + failed)) -eq 0 ]; then
    echo "no case found"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
