#!/bin/sh
# Run the edit table check on every case and compare with the expected result
cd "$(dirname "$0")"
failed=0
while read -r points edits status; do
    output=$(python3 ../../../scripts/check_edit_table.py --points "$points" --edits "$edits" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $points $edits: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $points $edits: exit $result"
    fi
done <<'CASES'
points.txt good.tsv 0
points.txt bad_missing_row.tsv 1
points.txt bad_extra_row.tsv 1
points.txt bad_twice.tsv 1
points.txt bad_header.tsv 2
bad_undecided.txt good.tsv 2
bad_unparsed.txt good.tsv 2
bad_empty.txt good.tsv 2
missing.txt good.tsv 2
CASES
if [ $failed -eq 0 ]; then echo "EDIT TABLE CASES PASS"; else echo "EDIT TABLE CASES FAIL"; fi
exit $failed
