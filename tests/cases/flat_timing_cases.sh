#!/usr/bin/env bash
# Flat timing bad cases
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=$1
shift
: "${PNR:?the layout tool command is not set}"
: "${PNR_LOG:?the layout tool log option is not set}"
: "${FLAT_SLICE:?}" "${FLAT_TOP:?}"

source tests/cases/cases.sh
for case_dir in "$@"; do
    name=$(basename "$case_dir")
    work="$out_dir/$name"
    rm -rf "$work"
    mkdir -p "$work"

    # Read the case's settings over the defaults
    MODE=func CORNER=slow SESSION_EDIT=
    MODE_SDC= SLICE_SPEF= TOP_SPEF=
    source "$case_dir/case.env"
    session="$work/${MODE}_${CORNER}.txt"

    # Run the session
    echo "case $name: running $MODE at $CORNER"
    MODE=$MODE CORNER=$CORNER FLAT_OUTPUT=$session \
    MODE_SDC=${MODE_SDC:-constraints/mfe_top/$MODE.sdc} \
    SLICE_NETLIST=$FLAT_SLICE/mfe_slice.v SLICE_SPEF=${SLICE_SPEF:-$FLAT_SLICE/mfe_slice_$CORNER.spef} \
    TOP_NETLIST=$FLAT_TOP/mfe_top.v TOP_SPEF=${TOP_SPEF:-$FLAT_TOP/mfe_top_$CORNER.spef} \
        $PNR $PNR_LOG "$work/session.log" scripts/flat_timing.tcl > /dev/null 2>&1
    echo "case $name: session exit $?"

    # Damage the session's summary where the case asks for it
    if [ -n "$SESSION_EDIT" ] && [ -f "$session" ]; then
        sed -i -e "$SESSION_EDIT" "$session"
    fi

    # Gather it, which must fail with the expected lines
    python3 scripts/flat_timing_summary.py "$session" > "$work/summary.txt" 2>&1
    status=$?
    grep '^FAIL' "$work/summary.txt" | head -3 | sed "s/^/case $name: /"
    judge "$name" "$status" "$work/summary.txt" "$case_dir/expect" part 1
done
finish
