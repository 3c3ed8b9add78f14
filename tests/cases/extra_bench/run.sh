#!/bin/sh
# Run two extra bench tests, each on a copy of the RTL with one fault that it must find
# The replacement case is mutant 4 of the release 1.2 draw: bit 7 of fill_set stuck at 0 in
# the compare of set 211 (LRU group 13), so a fill there leaves the LRU bit alone.
# The fill error case keeps the error bit of fill entry 2 when a new fill takes the entry, so
# every fill through entry 2 after its first read error fails as well.
cd "$(dirname "$0")/../../.."
work=${EXTRA_BENCH_CASE_DIR:-build/extra_bench/case}
mkdir -p "$work" || exit 2

# Write each changed RTL file, a design file that runs one extra bench test as the bench, and
# a sign-off configuration that reads that design file
python3 - "$work" <<'PYTHON' || exit 2
import json
import pathlib
import sys
import tomllib

work = pathlib.Path(sys.argv[1])
cases = [
    ("replacement", "rtl/l1d_array_ctrl.sv",
     "          if (lru_fill & (fill_set == 8'(16 * g + s))) begin",
     "          if (lru_fill & ((((g == 13) && (s == 3)) ? {1'b0, fill_set[6:0]} : fill_set)"
     " == 8'(16 * g + s))) begin"),
    ("fill_error_reuse", "rtl/l1d_fill_buffer.sv",
     "              entry_error[e] <= 1'b0;",
     "              entry_error[e] <= (e == 2) ? entry_error[e] : 1'b0;"),
]

config = pathlib.Path("signoff/l1d.toml").read_text()
benches = [b for b in tomllib.loads(config).get("extra_bench", []) if b["top"] == "l1d_extra_tb" and not b.get("defines")]
if len(benches) != 1:
    sys.exit("extra bench case: signoff/l1d.toml has no extra bench l1d_extra_tb")
if config.count('design = "design.json"') != 1:
    sys.exit("extra bench case: no design line in signoff/l1d.toml")

for test, rtl, line, changed in cases:
    folder = work / test
    folder.mkdir(exist_ok=True)
    source = pathlib.Path(rtl).read_text()
    if source.count(line) != 1:
        sys.exit(f"extra bench case: the line that the {test} case changes is not in {rtl} as expected")
    copy = folder / pathlib.Path(rtl).name
    copy.write_text(source.replace(line, changed))

    design = json.loads(pathlib.Path("design.json").read_text())
    design["files"] = [str(copy) if f == rtl else f for f in design["files"]]
    design["bench"] = {"top": "l1d_extra_tb", "files": benches[0]["files"], "inc": [], "data": [],
                       "seconds": 40, "plusargs": [f"+test={test}"]}
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (folder / "case.toml").write_text(config.replace('design = "design.json"',
                                                     f'design = "{folder}/design.json"'))
PYTHON

# Run the bench check of one case, and pass when every error line matches the fault's pattern
run_case() {
    test=$1
    pattern=$2
    folder="$work/$test"
    signoff run "$folder/case.toml" --only bench -j "${THREADS:-4}" --out "$folder/signoff" > "$folder/signoff.log" 2>&1
    status=$?
    log="$folder/signoff/bench/run.test=$test.log"
    grep -E "^(PASS|FAIL) +bench" "$folder/signoff.log"
    if [ "$status" -eq 2 ] || [ ! -f "$log" ] || ! grep -q "BENCH" "$log"; then
        tail -5 "$folder/signoff.log"
        echo "EXTRA BENCH CASE FAIL: the $test test did not run on the changed copy (see $folder/signoff.log)"
        return 2
    fi
    grep "^ERROR" "$log" | head -2
    if grep -q "^BENCH PASS" "$log"; then
        echo "EXTRA BENCH CASE FAIL: the $test test passed on the changed copy"
        return 1
    fi
    if grep "^ERROR" "$log" | grep -qv "$pattern"; then
        echo "EXTRA BENCH CASE FAIL: the $test test failed where the change does not reach"
        return 1
    fi
    return 0
}

result=0

echo "extra bench case: replacement test on set 211 with its LRU compare broken"
run_case replacement "\] set 211:"
status=$?
[ "$status" -eq 0 ] && echo "EXTRA BENCH CASE PASS: the broken compare fails the replacement test in set 211 alone"
[ "$status" -gt "$result" ] && result=$status

echo "extra bench case: fill error test with fill entry 2 keeping its error bit"
run_case fill_error_reuse "answered with an error (fill entry 2)"
status=$?
[ "$status" -eq 0 ] && echo "EXTRA BENCH CASE PASS: the kept error bit fails the fill error test on entry 2 alone"
[ "$status" -gt "$result" ] && result=$status

exit "$result"
