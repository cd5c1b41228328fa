#!/usr/bin/env bash
# Hand-off check bad cases
#
# Each folder tests/cases/handoff_*/ holds a bad input, the check's command line (command,
# which writes to $WORK) and the lines that the check must print (expect). A case passes
# when the check fails and prints every expected line.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/handoff_work/cases}
: "${PLATFORM_DIR:?the platform folder is not set}"
: "${PNR:?the layout tool command is not set}" "${PNR_LOG:?}"
export KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}} HANDOFF=${HANDOFF:-build/handoff}

source tests/cases/cases.sh
for case_dir in tests/cases/handoff_*/; do
    name=$(basename "$case_dir")
    WORK="$out_dir/$name"
    rm -rf "$WORK"
    mkdir -p "$WORK"
    echo "case $name: running the check"
    eval "$(cat "$case_dir/command")" > "$WORK/check.log" 2>&1
    status=$?
    judge "$name" "$status" "$WORK/check.log" "$case_dir/expect" part nonzero
done
finish
