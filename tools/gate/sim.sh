#!/usr/bin/env bash
# One netlist simulation, judged by the bench's verdict line and the simulator's exit code
set -uo pipefail

name=$1
top=$2
files=$3
log=$4
shift 4
threads=${GATE_THREADS:-4}
limit=${GATE_TIME_LIMIT:-1800}
mkdir -p "$(dirname "$log")"

# Show the bench's lines as they come, without the netlist's naming warnings
echo "$name: simulating $top, log in $log"
start=$(date +%s)
timeout "$limit" poppy sim -f "$files" --top "$top" -nospecify --threads "$threads" --build-threads "$threads" \
    --seed "${GATE_SEED:-1}" "$@" 2>&1 | tee "$log" | grep --line-buffered -v "names an instance and a net\|more like \[row"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (stopped after $limit s)"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "simulation: PASS$" "$log" || grep -q "simulation: FAIL$" "$log"; then
    echo "$name: FAIL (exit $status, $seconds s)"
    exit 1
fi
echo "$name: PASS ($seconds s)"
