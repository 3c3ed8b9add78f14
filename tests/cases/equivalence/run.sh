#!/bin/sh
# Prove a netlist with one changed gate and expect the cone-by-cone proof to fail
# Usage: tests/cases/equivalence/run.sh [NETLIST] [MAKE SETTINGS..]
cd "$(dirname "$0")/../../.."
netlist=${1:-build/l1d/3_2_scan_stitch.v}
[ $# -gt 0 ] && shift
work=${EQUIVALENCE_CASE_DIR:-build/l1d/equivalence_bad}

# Fail as unable to run when the build has no netlist
if [ ! -f "$netlist" ] || [ ! -f build/l1d/synth/l1d.v ]; then
    echo "equivalence case: $netlist or build/l1d/synth/l1d.v is missing"
    exit 2
fi

# Change one gate in a copy of the netlist
mkdir -p "$work"
python3 tests/cases/equivalence/make_bad.py --netlist "$netlist" --out "$work/bad.v" || exit 2

# Run the proof on the copy, which must fail with changed cones and no other fault
make --no-print-directory eco-equivalence ECO_EQ_NETLIST="$work/bad.v" ECO_EQ_DIR="$work/proof" "$@" \
    > "$work/proof.log" 2>&1
status=$?
tail -16 "$work/proof.log"
if [ "$status" -eq 0 ]; then
    echo "EQUIVALENCE CASE FAIL: the netlist with a changed gate passed"
    exit 1
fi
if ! grep -q "ECO EQUIVALENCE FAIL: [0-9]* cones not proved" "$work/proof.log"; then
    echo "EQUIVALENCE CASE FAIL: the proof failed, but not on a changed cone (see $work/proof.log)"
    exit 1
fi
echo "EQUIVALENCE CASE PASS: the changed gate fails the proof"
