#!/bin/sh
# Run the pin order check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/pin_order
failed=0

# Each row: DEF, pin-order file, expected exit status, check that must fail
while read -r def order status check; do
    [ -z "$def" ] && continue
    output=$(python3 scripts/check_pin_order.py --def "$cases/$def" --order "$cases/$order" \
        --settings "$cases/settings.mk" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $def $order: exit $result, expected $status"
        failed=1
    elif [ "$check" != "-" ] && ! printf '%s\n' "$output" | grep -q "^FAIL  $check "; then
        echo "FAIL $def $order: check $check did not fail"
        failed=1
    else
        echo "ok   $def $order: exit $result, $check"
    fi
done <<'CASES'
good.def pins.txt 0 -
good_shifted.def pins_eco.txt 0 -
good_shifted.def pins.txt 1 stretches
good.def pins_eco.txt 1 stretches
bad_bit_order.def pins.txt 1 order
bad_edge.def pins.txt 1 edges
bad_stretch.def pins.txt 1 stretches
bad_unlisted.def pins.txt 1 ports
bad_layers.def pins.txt 1 layers
missing.def pins.txt 2 -
good.def missing.txt 2 -
CASES

if [ "$failed" -ne 0 ]; then
    echo "PIN ORDER CASES FAIL"
    exit 1
fi
echo "PIN ORDER CASES PASS"
