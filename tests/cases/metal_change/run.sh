#!/bin/sh
# Run the metal change check on every case and compare with the expected result
# start.def: two signal nets, a spare's tie net and a rail. good.def reconnects net a to
# the spare and reroutes it; each bad_ case changes one thing that the check must catch.
cd "$(dirname "$0")/../../.."
cases=tests/cases/metal_change
failed=0

# Each row: start DEF, metal DEF, expected exit status
while read -r start metal status; do
    [ -z "$start" ] && continue
    output=$(python3 scripts/check_metal_change.py --start "$cases/$start" --metal "$cases/$metal" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $start $metal: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $start $metal: exit $result"
    fi
done <<'CASES'
start.def start.def 0
start.def good.def 0
start.def bad_moved_wire.def 1
start.def bad_special.def 1
start.def bad_unknown_via.def 2
start.def bad_truncated.def 2
start.def missing.def 2
CASES

if [ "$failed" -ne 0 ]; then
    echo "METAL CHANGE CASES FAIL"
    exit 1
fi
echo "METAL CHANGE CASES PASS"
