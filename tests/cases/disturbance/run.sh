#!/bin/sh
# Run the disturbance check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/disturbance
failed=0

# Each row: base DEF, ECO DEF, expected exit status, check that must fail
while read -r base eco status check; do
    [ -z "$base" ] && continue
    output=$(python3 scripts/check_disturbance.py --base "$cases/$base" --eco "$cases/$eco" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $base $eco: exit $result, expected $status"
        failed=1
    elif [ "$check" != "-" ] && ! printf '%s\n' "$output" | grep -q "^FAIL  $check "; then
        echo "FAIL $base $eco: check $check did not fail"
        failed=1
    else
        echo "ok   $base $eco: exit $result, $check"
    fi
done <<'CASES'
base.def base.def 0 -
base.def good.def 0 -
base.def good_fill_only.def 0 -
base.def bad_over_limit.def 1 disturbance
base.def bad_removed.def 1 disturbance
base.def bad_macro_moved.def 1 fixed
bad_fill_only_base.def good.def 2 -
base.def missing.def 2 -
CASES

if [ "$failed" -ne 0 ]; then
    echo "DISTURBANCE CASES FAIL"
    exit 1
fi
echo "DISTURBANCE CASES PASS"
