#!/bin/sh
# Run the pin order check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/pin_order
failed=0

# Each row: DEF, expected exit status, check that must fail, extra options
while read -r def status check options; do
    [ -z "$def" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_pin_order.py --def "$cases/$def" --order "$cases/pins.txt" \
        --settings "$cases/settings.mk" $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $def $options: exit $result, expected $status"
        failed=1
    elif [ "$check" != "-" ] && ! printf '%s\n' "$output" | grep -q "^FAIL  $check "; then
        echo "FAIL $def $options: check $check did not fail"
        failed=1
    else
        echo "ok   $def $options: exit $result, $check"
    fi
done <<'CASES'
good.def 0 -
good_shifted.def 0 - --shift ace_=600
good_shifted.def 1 stretches
good.def 1 stretches --shift ace_=600
bad_bit_order.def 1 order
bad_edge.def 1 edges
bad_stretch.def 1 stretches
bad_unlisted.def 1 ports
bad_layers.def 1 layers
missing.def 2 -
CASES

if [ "$failed" -ne 0 ]; then
    echo "PIN ORDER CASES FAIL"
    exit 1
fi
echo "PIN ORDER CASES PASS"
