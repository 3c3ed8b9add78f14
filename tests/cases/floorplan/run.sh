#!/bin/sh
# Run the floorplan check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/floorplan
failed=0

# Each row: DEF, settings, expected exit status, check that must fail
while read -r def settings status check; do
    [ -z "$def" ] && continue
    output=$(python3 scripts/check_floorplan.py --def "$cases/$def" --settings "$cases/$settings" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $def: exit $result, expected $status"
        failed=1
    elif [ "$check" != "-" ] && ! printf '%s\n' "$output" | grep -q "^FAIL  $check "; then
        echo "FAIL $def: check $check did not fail"
        failed=1
    else
        echo "ok   $def: exit $result${check:+, $check}"
    fi
done <<'CASES'
good.def settings.mk 0 -
bad_utilization.def settings.mk 1 utilization
bad_aspect.def settings_aspect.mk 1 aspect
bad_halo.def settings.mk 1 macro_halo
bad_halo_rows.def settings.mk 1 macro_halo
bad_pin_side.def settings.mk 1 pin_sides
bad_pin_order.def settings.mk 1 pin_order
bad_orientation.def settings.mk 1 macro_orientation
bad_chain_balance.def settings.mk 1 scan_chains
bad_ring_tail.def settings.mk 1 scan_ring_tail
good_scanchains.def settings.mk 0 -
good_buffered.def settings.mk 0 -
bad_scanchains_count.def settings.mk 1 scan_chains
bad_routing_layer.def settings.mk 1 routing_layers
good.def settings_layers.mk 1 routing_layers
bad_unknown_cell.def settings.mk 2 -
missing.def settings.mk 2 -
CASES

if [ "$failed" -ne 0 ]; then
    echo "FLOORPLAN CASES FAIL"
    exit 1
fi
echo "FLOORPLAN CASES PASS"
