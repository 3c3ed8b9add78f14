#!/bin/sh
# Run the floorplan check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/floorplan
failed=0

# Each row: DEF, settings (several joined by commas, read in turn), expected exit status,
# check that must fail (or na:check that must be reported as not applicable), options
# The macro column's DEFs hold a few cells only, so their utilization lies below the band.
while read -r def settings status check options; do
    [ -z "$def" ] && continue
    settings_options=""
    for file in $(printf '%s' "$settings" | tr ',' ' '); do
        settings_options="$settings_options --settings $cases/$file"
    done
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_floorplan.py --def "$cases/$def" $settings_options $options 2>&1)
    result=$?
    case "$check" in
        na:*) line="^N/A   ${check#na:} " ;;
        -) line="" ;;
        *) line="^FAIL  $check " ;;
    esac
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $def ($settings): exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    elif [ -n "$line" ] && ! printf '%s\n' "$output" | grep -q "$line"; then
        echo "FAIL $def ($settings): check ${check#na:} did not report as expected"
        failed=1
    else
        echo "ok   $def ($settings): exit $result${check:+, $check}"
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
good.def settings.mk 0 na:spare_grid
good_spares.def settings_spares.mk 0 - --only spare_grid,channel_mouths,ring_fence
good_spares.def settings_spares_off.mk 0 na:spare_grid --only spare_grid,channel_mouths,ring_fence
no_spares.def settings_spares_off.mk 0 na:spare_grid --only spare_grid,channel_mouths,ring_fence
no_spares.def settings_spares.mk 1 spare_grid --only spare_grid,channel_mouths,ring_fence
good_spares.def settings_spares_no_group.mk 2 - --only spare_grid
bad_spare_missing_group.def settings_spares.mk 1 spare_grid --only spare_grid,channel_mouths,ring_fence
bad_spare_incomplete_group.def settings_spares.mk 1 spare_grid --only spare_grid,channel_mouths,ring_fence
bad_spare_outside_window.def settings_spares.mk 1 spare_grid --only spare_grid,channel_mouths,ring_fence
bad_spare_not_fixed.def settings_spares.mk 1 spare_grid --only spare_grid,channel_mouths,ring_fence
bad_spare_in_fence.def settings_spares.mk 1 ring_fence --only spare_grid,channel_mouths,ring_fence
bad_mouth_rows.def settings_spares.mk 1 channel_mouths --only spare_grid,channel_mouths,ring_fence
bad_mouth_cell.def settings_spares.mk 1 channel_mouths --only spare_grid,channel_mouths,ring_fence
bad_ring_outside_fence.def settings_spares.mk 1 ring_fence --only spare_grid,channel_mouths,ring_fence
bad_ring_ungrouped.def settings_spares.mk 1 ring_fence --only spare_grid,channel_mouths,ring_fence
good_spares.def settings_spares.mk 2 - --only spare_grid,no_such_check
good_spares.def settings_spares.mk 0 na:read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
good_strip.def settings_spares.mk,settings_strip.mk 0 - --only spare_grid,channel_mouths,read_strip,ring_fence
good_strip.def settings_spares.mk,settings_strip.mk,settings_strip_off.mk 0 na:read_strip --only read_strip,ring_fence
good_strip.def settings_spares.mk 1 channel_mouths --only spare_grid,channel_mouths,ring_fence
good_spares.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
good_strip.def settings_strip.mk 2 - --only read_strip
bad_strip_missing.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
bad_strip_outside.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
bad_strip_reach.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
bad_strip_stranger.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
bad_strip_mouth_cell.def settings_spares.mk,settings_strip.mk 1 channel_mouths --only spare_grid,channel_mouths,read_strip,ring_fence
bad_strip_rows.def settings_spares.mk,settings_strip.mk 1 read_strip --only spare_grid,channel_mouths,read_strip,ring_fence
good_column.def settings_column.mk 0 na:pin_order --only macros,pins,channel_mouths,ring_fence
good_column.def settings_column.mk 1 utilization --only outline
bad_column_die.def settings_column.mk,settings_column_tall.mk 1 die_size --only outline
good.def settings.mk,settings_column_only.mk 1 aspect --only outline
bad_column_swap.def settings_column.mk 1 macro_column --only macros,pins,channel_mouths,ring_fence
bad_column_off_edge.def settings_column.mk 1 macro_column --only macros,pins,channel_mouths,ring_fence
bad_column_orientation.def settings_column.mk 1 macro_column --only macros,pins,channel_mouths,ring_fence
bad_column_mouth_cell.def settings_column.mk 1 channel_mouths --only macros,pins,channel_mouths,ring_fence
bad_column_mouth_rows.def settings_column.mk 1 channel_mouths --only macros,pins,channel_mouths,ring_fence
bad_column_mouth_blockage.def settings_column.mk 1 channel_mouths --only macros,pins,channel_mouths,ring_fence
bad_column_pin_side.def settings_column.mk 1 pin_sides --only macros,pins,channel_mouths,ring_fence
good_column.def settings_column.mk,settings_column_unknown_channel.mk 2 - --only macros
good_rows.def settings_rows.mk 0 - --only macros,pins,channel_mouths,ring_fence
good_rows_data_north.def settings_rows.mk,settings_rows_data_north.mk 0 - --only macros,pins,channel_mouths,ring_fence
good_rows.def settings_rows.mk 1 utilization --only outline
good_rows.def settings_rows.mk,settings_rows_data_north.mk 1 macro_rows --only macros,pins,channel_mouths,ring_fence
good_rows_data_north.def settings_rows.mk 1 macro_rows --only macros,pins,channel_mouths,ring_fence
bad_rows_swap.def settings_rows.mk 1 macro_rows --only macros,pins,channel_mouths,ring_fence
bad_rows_margin.def settings_rows.mk 1 macro_rows --only macros,pins,channel_mouths,ring_fence
bad_rows_channel.def settings_rows.mk 1 macro_rows --only macros,pins,channel_mouths,ring_fence
bad_rows_mouth_cell.def settings_rows.mk 1 channel_mouths --only macros,pins,channel_mouths,ring_fence
bad_rows_die.def settings_rows.mk,settings_rows_tall.mk 1 die_size --only outline
good_rows.def settings_rows.mk,settings_rows_unknown_order.mk 2 - --only macros
CASES

if [ "$failed" -ne 0 ]; then
    echo "FLOORPLAN CASES FAIL"
    exit 1
fi
echo "FLOORPLAN CASES PASS"
