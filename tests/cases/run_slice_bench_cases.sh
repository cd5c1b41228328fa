#!/usr/bin/env bash
# Slice testbench bad cases
#
# Each folder tests/cases/slice_bench_*/ holds the command that runs the slice's testbench
# on a copy of an expected-value folder with one bit flipped (run from the repository with
# CASE_OUT and BENCH set) and text that the output must hold (expect, one piece a line). The
# bench is built once and must pass on the clean folder first. A case passes when the bench
# fails and prints every expected piece.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/slice_bench_cases}
export MAKE=${MAKE:-make}
source tests/cases/cases.sh

# Build the bench and run it on the clean folder
if ! $MAKE --no-print-directory bench-verilator SIM_DESIGN=tests/cases/slice_bench_cases.json \
        SIM_BUILD="$out_dir/sim" THREADS=4; then
    echo "the slice testbench does not pass on the clean folder"
    exit 1
fi
export BENCH="$out_dir/sim/verilator/obj/Vmfe_slice_tb"

for case_dir in tests/cases/slice_bench_*/; do
    name=$(basename "$case_dir")
    export CASE_OUT="$out_dir/$name"
    mkdir -p "$CASE_OUT"
    log="$CASE_OUT/run.log"
    echo "case $name: $(head -1 "$case_dir/command")"
    bash -c "$(grep -v '^#' "$case_dir/command")" > "$log" 2>&1
    judge "$name" "$?" "$log" "$case_dir/expect" part nonzero
done
finish
