#!/usr/bin/env bash
# Flow report gate bad cases
#
# Each folder tests/cases/flow_reports_*/ holds bad check files, the gate's command line
# (command) and the lines that the gate must print (expect). A case passes when the gate
# exits 1 and prints every expected line.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/mfe_slice/checks/cases}
mkdir -p "$out_dir"

passed=0
failed=0
for case_dir in tests/cases/flow_reports_*/; do
    name=$(basename "$case_dir")
    log="$out_dir/$name.log"
    echo "case $name: running the gate"
    eval "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    missing=0
    while IFS= read -r line; do
        [ -n "$line" ] || continue
        if ! grep -qxF -- "$line" "$log"; then
            echo "case $name: missing line: $line"
            missing=$((missing + 1))
        fi
    done < "$case_dir/expect"
    if [ "$status" -eq 1 ] && [ "$missing" -eq 0 ]; then
        echo "case $name: PASS (the gate failed as expected, exit $status)"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL (exit $status, $missing expected lines missing; log in $log)"
        failed=$((failed + 1))
    fi
done
if [ $((passed + failed)) -eq 0 ]; then
    echo "no case found"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
