#!/bin/sh
# Run the abstract check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/abstract
failed=0

# The small layout has one pin on each of Metal2, Metal3, Metal4 and TopMetal2, and wires
# on every routing layer. Its good abstract matches it; each bad one differs in one way.
while read -r status options; do
    [ -z "$status" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_abstract.py $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $options: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $options: exit $result"
    fi
done <<CASES
0 --lef $cases/good.lef --def $cases/layout.def
1 --lef $cases/bad_ace_moved.lef --def $cases/layout.def
1 --lef $cases/bad_no_topmetal2.lef --def $cases/layout.def
1 --lef $cases/bad_missing_pin.lef --def $cases/layout.def
2 --lef $cases/good.lef --def $cases/bad_no_pins.def
2 --lef $cases/missing.lef --def $cases/layout.def
CASES

if [ "$failed" -ne 0 ]; then
    echo "ABSTRACT CASES FAIL"
    exit 1
fi
echo "ABSTRACT CASES PASS"
