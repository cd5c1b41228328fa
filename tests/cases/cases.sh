# Shared judging of bad cases, sourced by each case runner

passed=0
failed=0

# judge NAME STATUS LOG EXPECT MATCH WANT: the case passes when the check's exit status is
# WANT (or any failure, for "nonzero") and LOG holds every line of EXPECT, as whole lines
# (MATCH = line) or as parts of lines (MATCH = part)
judge() {
    local name=$1 status=$2 log=$3 expect=$4 match=$5 want=$6 missing=0 flags=-qF line
    [ "$match" = line ] && flags=-qxF
    while IFS= read -r line; do
        [ -n "$line" ] || continue
        if ! grep $flags -- "$line" "$log"; then
            echo "case $name: missing line: $line"
            missing=$((missing + 1))
        fi
    done < "$expect"
    if { [ "$want" = nonzero ] && [ "$status" -ne 0 ]; } || [ "$status" = "$want" ]; then
        if [ "$missing" -eq 0 ]; then
            echo "case $name: PASS (the check failed as expected, exit $status)"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "case $name: FAIL (exit $status, $missing expected lines missing; log in $log)"
    failed=$((failed + 1))
}

# finish: print the count, and fail when a case failed or none was found
finish() {
    if [ $((passed + failed)) -eq 0 ]; then
        echo "no case found"
        failed=1
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
