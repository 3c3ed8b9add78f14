#!/bin/sh
# Run the digest check on every case and compare with the expected result
cd "$(dirname "$0")"
failed=0
while read -r digests status; do
    output=$(python3 ../../../scripts/check_digests.py --digests "$digests" 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $digests: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $digests: exit $result"
    fi
done <<'CASES'
good.sha256 0
bad_changed.sha256 1
bad_missing.sha256 2
bad_unparsed.sha256 2
bad_empty.sha256 2
CASES
if [ $failed -eq 0 ]; then echo "DIGEST CASES PASS"; else echo "DIGEST CASES FAIL"; fi
exit $failed
