#!/bin/sh
# Run the route overflow check on every case and compare with the expected result
# two_edges.rpt holds two edges of a global route, none.rpt none, and bad_no_box.rpt
# an entry cut off before its box.
cd "$(dirname "$0")/../../.."
cases=tests/cases/route_overflow
failed=0

# Each row: expected exit status, options
while read -r status options; do
    [ -z "$status" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_route_overflow.py $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $options: exit $result, expected $status"
        printf '%s\n' "$output" | tail -2
        failed=1
    else
        echo "ok   $options: exit $result"
    fi
done <<CASES
0 --report $cases/none.rpt --max 0
1 --report $cases/two_edges.rpt --max 0
0 --report $cases/two_edges.rpt --max 2
2 --report $cases/bad_no_box.rpt --max 0
2 --report $cases/missing.rpt --max 0
CASES

if [ "$failed" -ne 0 ]; then
    echo "ROUTE OVERFLOW CASES FAIL"
    exit 1
fi
echo "ROUTE OVERFLOW CASES PASS"
