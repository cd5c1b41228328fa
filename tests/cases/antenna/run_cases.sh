#!/usr/bin/env bash
# Antenna check cases
set -uo pipefail
cd "$(dirname "$0")/../../.."

out_dir=${1:-build/layout_checks/antenna_cases}
python=${PYTHON_EXE:-python3}
check=scripts/check_antenna.py

# Write the cases
$python tests/cases/antenna/make_cases.py "$out_dir" || { echo "cases not written"; exit 1; }

# Run the check on each case
passed=0
failed=0
expect_status() {
    local name=$1 want=$2 status=$3 log=$4
    if [ "$status" -eq "$want" ]; then
        echo "case $name: as expected (exit $status): $(tail -1 "$log")"
        passed=$((passed + 1))
    else
        echo "case $name: WRONG (expected exit $want, got $status; log in $log)"
        failed=$((failed + 1))
    fi
}

while read -r name expected; do
    log="$out_dir/$name.log"
    $python $check "$out_dir/$name.gds" --top antenna_case --work "$out_dir/$name" --threads 1 > "$log" 2>&1
    status=$?
    case "$expected" in
        pass) want=0 ;;
        fail) want=1 ;;
        *) want=2 ;;
    esac
    expect_status "$name" "$want" "$status" "$log"
done < "$out_dir/expect.txt"

# A missing file and a missing top cell are errors
$python $check "$out_dir/missing.gds" --top antenna_case --work "$out_dir/missing" > "$out_dir/missing.log" 2>&1
expect_status missing_file 2 $? "$out_dir/missing.log"
$python $check "$out_dir/small_plate.gds" --top no_such_cell --work "$out_dir/no_cell" --threads 1 \
    > "$out_dir/no_cell.log" 2>&1
expect_status missing_cell 2 $? "$out_dir/no_cell.log"

echo "$passed as expected, $failed wrong"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
