#!/usr/bin/env bash
# Floorplan check bad cases
#
# Each folder tests/cases/floorplan_*/ holds a bad placed design, the check's command
# line (command) and the lines that the check must print (expect). A case passes when
# the check exits 1 and prints every expected line.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/mfe_top/checks/cases}
pnr_python=${PNR_PYTHON:-openroad -python -no_splash -exit}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$out_dir"

source tests/cases/cases.sh
for case_dir in tests/cases/floorplan_*/; do
    name=$(basename "$case_dir")
    log="$out_dir/$name.log"
    echo "case $name: running the check"
    eval "$pnr_python $(cat "$case_dir/command")" > "$log" 2>&1
    status=$?
    judge "$name" "$status" "$log" "$case_dir/expect" line 1
done
finish
