#!/bin/sh
# Run the clock wire check on every case and compare with the expected result
# base.def: three clock nets and one signal net. good.def reroutes the signal net and
# lists one clock net's segments in another order; each bad_ case changes one thing.
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock_wires
failed=0

# Each row: base DEF, ECO DEF, expected exit status
while read -r base eco status; do
    [ -z "$base" ] && continue
    output=$(python3 scripts/check_clock_wires.py --base "$cases/$base" --eco "$cases/$eco" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $base $eco: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $base $eco: exit $result"
    fi
done <<'CASES'
base.def base.def 0
base.def good.def 0
base.def bad_moved_segment.def 1
base.def bad_missing_net.def 1
base.def bad_rule.def 1
base.def bad_pins.def 1
base.def bad_truncated.def 2
bad_no_clock.def base.def 2
base.def missing.def 2
CASES

if [ "$failed" -ne 0 ]; then
    echo "CLOCK WIRE CASES FAIL"
    exit 1
fi
echo "CLOCK WIRE CASES PASS"
