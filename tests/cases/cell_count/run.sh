#!/bin/sh
# Run the cell count check on every case and compare with the expected result
# small.def holds 50 standard cells, one SRAM and 10 fillers. spares.def adds one
# complete spare group of 18 cells, and misnamed_spares.def the same group with one
# nand2 on a NOR2 cell and the xor2 renamed xnor2, which must count as normal cells.
cd "$(dirname "$0")/../../.."
cases=tests/cases/cell_count
failed=0

# Each row: expected exit status, options
while read -r status options; do
    [ -z "$status" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_cell_count.py $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $options: exit $result, expected $status"
        printf '%s\n' "$output" | tail -2
        failed=1
    else
        echo "ok   $options: exit $result"
    fi
done <<CASES
0 --def $cases/small.def --max 50
1 --def $cases/small.def --max 49
2 --def $cases/truncated.def --max 50
2 --def $cases/missing.def --max 50
0 --def $cases/spares.def --settings $cases/settings.mk --max 50
1 --def $cases/spares.def --settings $cases/settings.mk --max 49
1 --def $cases/misnamed_spares.def --settings $cases/settings.mk --max 50
0 --def $cases/misnamed_spares.def --settings $cases/settings.mk --max 52
1 --def $cases/spares.def --settings $cases/settings_nospares.mk --max 50
2 --def $cases/spares.def --settings $cases/missing.mk --max 50
CASES

if [ "$failed" -ne 0 ]; then
    echo "CELL COUNT CASES FAIL"
    exit 1
fi
echo "CELL COUNT CASES PASS"
