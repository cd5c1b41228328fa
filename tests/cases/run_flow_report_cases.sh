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

source tests/cases/cases.sh
for case_dir in tests/cases/flow_reports_*/; do
    name=$(basename "$case_dir")
    log="$out_dir/$name.log"
    echo "case $name: running the gate"
    eval "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    judge "$name" "$status" "$log" "$case_dir/expect" line 1
done
finish
