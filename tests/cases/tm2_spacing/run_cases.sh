#!/usr/bin/env bash
# TopMetal2 spacing check cases
set -uo pipefail
cd "$(dirname "$0")/../../.."

out_dir=${1:-build/layout_checks/tm2_cases}
python=${PYTHON_EXE:-python3}
check=scripts/check_tm2_spacing.py

# Write the cases
$python tests/cases/tm2_spacing/make_cases.py "$out_dir" || { echo "cases not written"; exit 1; }

# Run the check on each, and on a file that is not there
passed=0
failed=0
while read -r name expected options; do
    log="$out_dir/$name.log"
    $python $check "$out_dir/$name.gds" $options > "$log" 2>&1
    status=$?
    case "$expected" in
        pass) want=0 ;;
        fail) want=1 ;;
        *) want=2 ;;
    esac
    if [ "$status" -eq "$want" ]; then
        echo "case $name: as expected ($expected, exit $status): $(tail -1 "$log")"
        passed=$((passed + 1))
    else
        echo "case $name: WRONG (expected $expected, exit $status; log in $log)"
        failed=$((failed + 1))
    fi
done < "$out_dir/expect.txt"

$python $check "$out_dir/missing.gds" > "$out_dir/missing.log" 2>&1
status=$?
if [ "$status" -eq 2 ]; then
    echo "case missing_file: as expected (error, exit 2)"
    passed=$((passed + 1))
else
    echo "case missing_file: WRONG (exit $status)"
    failed=$((failed + 1))
fi

echo "$passed as expected, $failed wrong"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
