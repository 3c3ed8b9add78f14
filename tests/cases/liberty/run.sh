#!/bin/sh
# Run the Liberty check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/liberty
failed=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Write the small block's model from its constraints without the driving cells
echo "writing the model of $cases/small.v"
grep -v set_driving_cell $cases/small.sdc > "$work/small.sdc"
if ! CASE_LIB=$cells CASE_DIR=$cases CASE_SDC="$work/small.sdc" CASE_MODEL="$work/small.lib" \
    sta -no_splash -no_init -exit $cases/write_model.tcl > "$work/model.log" 2>&1; then
    tail -5 "$work/model.log"
    echo "LIBERTY CASES FAIL: the model was not written"
    exit 1
fi

# Make a model with one arc changed: the setup of ld0_req_valid, 60 ps larger
python3 - "$work/small.lib" "$work/bad_setup.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("ld0_req_valid")')
group = text.index("setup_rising", pin)
found = re.compile(r'values\("([-0-9.]+)"\)').search(text, group)
value = float(found.group(1)) + 0.060
open(sys.argv[2], "w").write(text[:found.start()] + f'values("{value:.5f}")' + text[found.end():])
PYTHON

# Save the timed paths, and cut a copy short
common="--top small --netlist $cases/small.v --sdc $cases/small.sdc --libs typ=$cells --interface load=^ld0_ --interface scan=^scan_"
# shellcheck disable=SC2086
python3 scripts/check_liberty.py $common --model typ="$work/small.lib" --save "$work/paths.txt" > /dev/null 2>&1
head -n 20 "$work/paths.txt" > "$work/truncated.txt"

# Each row: expected exit status, options
while read -r status options; do
    [ -z "$status" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_liberty.py $common $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $options: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $options: exit $result"
    fi
done <<CASES
0 --model typ=$work/small.lib
1 --model typ=$work/bad_setup.lib
0 --model typ=$work/small.lib --report $work/paths.txt
1 --model typ=$work/bad_setup.lib --report $work/paths.txt
2 --model typ=$work/small.lib --report $work/truncated.txt
2 --model typ=$work/missing.lib
2 --model typ=$work/small.lib --interface mmu=^mmu_
CASES

if [ "$failed" -ne 0 ]; then
    echo "LIBERTY CASES FAIL"
    exit 1
fi
echo "LIBERTY CASES PASS"
