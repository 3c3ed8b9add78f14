#!/bin/sh
# Run the extra bench's replacement test on a copy of the RTL with one LRU compare
# broken, and expect it to fail in exactly the set that the change reaches
# The change is mutant 4 of the release 1.2 draw: bit 7 of fill_set stuck at 0 in
# the compare of set 211 (LRU group 13), so a fill there leaves the LRU bit alone.
cd "$(dirname "$0")/../../.."
work=${EXTRA_BENCH_CASE_DIR:-build/extra_bench/case}
mkdir -p "$work" || exit 2

# Write the changed RTL, a design file that runs the extra bench as the bench, and a
# sign-off configuration that reads that design file
python3 - "$work" <<'PYTHON' || exit 2
import json
import pathlib
import sys
import tomllib

work = pathlib.Path(sys.argv[1])
source = pathlib.Path("rtl/l1d_array_ctrl.sv").read_text()
line = "          if (lru_fill & (fill_set == 8'(16 * g + s))) begin"
changed = ("          if (lru_fill & ((((g == 13) && (s == 3)) ? {1'b0, fill_set[6:0]} : fill_set)"
           " == 8'(16 * g + s))) begin")
if source.count(line) != 1:
    sys.exit("extra bench case: the LRU compare is not in rtl/l1d_array_ctrl.sv as expected")
(work / "l1d_array_ctrl.sv").write_text(source.replace(line, changed))

config = pathlib.Path("signoff/l1d.toml").read_text()
benches = [b for b in tomllib.loads(config).get("extra_bench", []) if b["top"] == "l1d_extra_tb"]
if len(benches) != 1:
    sys.exit("extra bench case: signoff/l1d.toml has no extra bench l1d_extra_tb")
design = json.loads(pathlib.Path("design.json").read_text())
design["files"] = [str(work / "l1d_array_ctrl.sv") if f == "rtl/l1d_array_ctrl.sv" else f
                   for f in design["files"]]
design["bench"] = {"top": "l1d_extra_tb", "files": benches[0]["files"], "inc": [], "data": [],
                   "seconds": 40, "plusargs": ["+test=replacement"]}
(work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
if config.count('design = "design.json"') != 1:
    sys.exit("extra bench case: no design line in signoff/l1d.toml")
(work / "case.toml").write_text(config.replace('design = "design.json"',
                                               f'design = "{work}/design.json"'))
PYTHON

# Run the bench check on the changed copy
echo "extra bench case: replacement test on set 211 with its LRU compare broken"
signoff run "$work/case.toml" --only bench -j "${THREADS:-4}" --out "$work/signoff" > "$work/signoff.log" 2>&1
status=$?
log="$work/signoff/bench/run.test=replacement.log"
grep -E "^(PASS|FAIL) +bench" "$work/signoff.log"
if [ "$status" -eq 2 ] || [ ! -f "$log" ] || ! grep -q "BENCH" "$log"; then
    tail -5 "$work/signoff.log"
    echo "EXTRA BENCH CASE FAIL: the bench did not run on the changed copy (see $work/signoff.log)"
    exit 2
fi
grep "^ERROR" "$log" | head -2
if grep -q "^BENCH PASS" "$log"; then
    echo "EXTRA BENCH CASE FAIL: the replacement test passed with the LRU compare of set 211 broken"
    exit 1
fi
if grep "^ERROR" "$log" | grep -qv "\] set 211:"; then
    echo "EXTRA BENCH CASE FAIL: the replacement test failed in a set that the change does not reach"
    exit 1
fi
echo "EXTRA BENCH CASE PASS: the broken compare fails the replacement test in set 211 alone"
