#!/bin/sh
# Run the worst-path excerpt on every case and compare with the expected result
cd "$(dirname "$0")"
failed=0
while read -r report status; do
    output=$(python3 ../../../scripts/worst_paths.py --report "$report" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $report: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $report: exit $result"
    fi
done <<'CASES'
good.rpt 0
bad_no_slack.rpt 2
bad_empty.rpt 2
missing.rpt 2
CASES
if [ $failed -eq 0 ]; then echo "WORST PATH CASES PASS"; else echo "WORST PATH CASES FAIL"; fi
exit $failed
