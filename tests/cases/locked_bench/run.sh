#!/bin/sh
# Run the locked testbench on two inputs that it must fail
# The patched testbench runs on a copy of the RTL whose write-back buffer sets wlast on
# the third beat, and must fail on wlast. The unpatched testbench runs on the RTL as it
# is, whose W beats may come before their AW transfer, and must fail on that beat.
cd "$(dirname "$0")/../../.."
work=${LOCKED_BENCH_CASE_DIR:-build/locked_bench_case}
test=+test=races
log=test-races.log
rm -rf "$work"
mkdir -p "$work/wlast/rtl" "$work/unpatched" || exit 2

# Move wlast to the third beat in a copy of the write-back buffer
line="axi_wlast <= w_count == 3'd3;"
changed="axi_wlast <= w_count == 3'd2;"
if [ "$(grep -c "$line" rtl/l1d_writeback_buffer.sv)" != 1 ]; then
    echo "LOCKED BENCH CASE FAIL: rtl/l1d_writeback_buffer.sv does not set wlast as expected"
    exit 2
fi
sed "s/$line/$changed/" rtl/l1d_writeback_buffer.sv > "$work/wlast/rtl/l1d_writeback_buffer.sv" || exit 2

# Write a design file of one run for each case
python3 - "$work" "$test" <<'PYTHON' || exit 2
import json
import pathlib
import sys

work = pathlib.Path(sys.argv[1])
design = json.loads(pathlib.Path("design.json").read_text())
design["bench"]["plusargs"] = [sys.argv[2]]
(work / "unpatched" / "design.json").write_text(json.dumps(design, indent=2) + "\n")

buffer = "rtl/l1d_writeback_buffer.sv"
if buffer not in design["files"]:
    sys.exit(f"locked bench case: design.json does not name {buffer}")
design["files"] = [str(work / "wlast" / buffer) if f == buffer else f for f in design["files"]]
(work / "wlast" / "design.json").write_text(json.dumps(design, indent=2) + "\n")
PYTHON

# Run one case, and pass when its run fails with the given error
run_case() {
    name=$1
    pattern=$2
    shift 2
    folder="$work/$name"
    make --no-print-directory bench-w-first LOCKED_BENCH_DESIGN="$folder/design.json" \
        LOCKED_BENCH_DIR="$folder/bench" "$@" > "$folder/make.log" 2>&1
    status=$?
    grep "^bench-w-first: .* \(passed\|FAILED\) in" "$folder/make.log"
    if [ ! -f "$folder/bench/$log" ] || ! grep -q "BENCH" "$folder/bench/$log"; then
        tail -5 "$folder/make.log"
        echo "LOCKED BENCH CASE FAIL: the $name case did not run (see $folder/make.log)"
        return 2
    fi
    if [ "$status" -eq 0 ] || grep -q "^BENCH PASS" "$folder/bench/$log"; then
        echo "LOCKED BENCH CASE FAIL: the $name case passed"
        return 1
    fi
    grep -m 2 "^ERROR" "$folder/bench/$log"
    if ! grep -m 1 "^ERROR" "$folder/bench/$log" | grep -q "$pattern"; then
        echo "LOCKED BENCH CASE FAIL: the $name case failed first on another error"
        return 1
    fi
    return 0
}

result=0

echo "locked bench case: patched testbench, wlast on the third beat, $test"
run_case wlast "wlast 1 on beat 2"
status=$?
[ "$status" -eq 0 ] && echo "LOCKED BENCH CASE PASS: the patched testbench fails on wlast"
[ "$status" -gt "$result" ] && result=$status

echo "locked bench case: unpatched testbench, the RTL as it is, $test"
run_case unpatched "W beat before its AW transfer" LOCKED_BENCH_PATCH=
status=$?
[ "$status" -eq 0 ] && echo "LOCKED BENCH CASE PASS: the unpatched testbench fails on a W beat before its AW"
[ "$status" -gt "$result" ] && result=$status

exit "$result"
