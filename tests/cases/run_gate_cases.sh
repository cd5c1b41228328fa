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
source tests/cases/cases.sh
for case_dir in tests/cases/gate_*/; do
    name=$(basename "$case_dir")
    export CASE_OUT="$out_dir/$name"
    mkdir -p "$CASE_OUT"
    log="$CASE_OUT/run.log"
    echo "case $name: $(head -c 100 "$case_dir/command" | head -1)"
    start=$(date +%s)
    bash -c "$(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    echo "case $name: $(( $(date +%s) - start )) s"
    judge "$name" "$status" "$log" "$case_dir/expect" part nonzero
done
finish
