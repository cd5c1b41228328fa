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

source tests/cases/cases.sh
for case_dir in tests/cases/eq_*/; do
    name=$(basename "$case_dir")
    log="$out_dir/$name.log"
    echo "case $name: running the proof"
    eval "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    judge "$name" "$status" "$log" "$case_dir/expect" part nonzero
done
finish
