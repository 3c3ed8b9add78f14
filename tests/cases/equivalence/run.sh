#!/bin/sh
# Cases of the cone-by-cone equivalence proof
# Usage: tests/cases/equivalence/run.sh [NETLIST] [MAKE SETTINGS..]
cd "$(dirname "$0")/../../.."
netlist=${1:-build/l1d/3_2_scan_stitch.v}
[ $# -gt 0 ] && shift
work=${EQUIVALENCE_CASE_DIR:-build/l1d/equivalence_bad}
cases=tests/cases/equivalence

# Fail as unable to run when the build has no netlist
if [ ! -f "$netlist" ] || [ ! -f build/l1d/synth/l1d.v ]; then
    echo "equivalence case: $netlist or build/l1d/synth/l1d.v is missing"
    exit 2
fi
liberty=$(make -s --no-print-directory --eval 'print-%: ; @echo $($*)' print-STDCELL_SLOW_LIB)
if [ ! -f "$liberty" ]; then
    echo "equivalence case: no standard-cell Liberty ($liberty)"
    exit 2
fi
mkdir -p "$work"

# prove NAME NETLIST [MAKE SETTINGS..]: run the proof on a copy and keep its log
prove() {
    name=$1
    copy=$2
    shift 2
    echo "equivalence case: proving $copy"
    make --no-print-directory eco-equivalence ECO_EQ_NETLIST="$copy" ECO_EQ_DIR="$work/$name" "$@" \
        > "$work/$name.log" 2>&1
}

# Change one gate, which must fail its cones
python3 $cases/make_bad.py --netlist "$netlist" --out "$work/gate.v" || exit 2
prove gate "$work/gate.v" "$@"
status=$?
tail -16 "$work/gate.log"
if [ "$status" -eq 0 ]; then
    echo "EQUIVALENCE CASE FAIL: the netlist with a changed gate passed"
    exit 1
fi
if ! grep -q "ECO EQUIVALENCE FAIL: [0-9]* cones not proved" "$work/gate.log"; then
    echo "EQUIVALENCE CASE FAIL: the proof failed, but not on a changed cone (see $work/gate.log)"
    exit 1
fi
echo "equivalence case: the changed gate fails the proof"

# Add spare groups with a scan link through each spare flip-flop, which must pass
python3 $cases/make_spares.py --netlist "$netlist" --out "$work/spares.v" --settings flow/settings.mk \
    --liberty "$liberty" --groups 3 || exit 2
prove spares "$work/spares.v" "$@"
status=$?
tail -14 "$work/spares.log"
if [ "$status" -ne 0 ]; then
    echo "EQUIVALENCE CASE FAIL: the netlist with unused spare groups failed (see $work/spares.log)"
    exit 1
fi
echo "equivalence case: the unused spares are left out and the proof passes"

# Hook one spare AND2's output to a register's D pin with its inputs still tied, which
# must stop at the spare check, before any proof is run
python3 $cases/make_spares.py --netlist "$netlist" --out "$work/spare_drives.v" --settings flow/settings.mk \
    --liberty "$liberty" --groups 3 --drive u_snoop.snoop_hit || exit 2
prove spare_drives "$work/spare_drives.v" "$@"
status=$?
tail -6 "$work/spare_drives.log"
if [ "$status" -eq 0 ]; then
    echo "EQUIVALENCE CASE FAIL: the netlist with a spare driving a register passed"
    exit 1
fi
if ! grep -Fq "ECO EQUIVALENCE FAIL: spare cell spare_r90_c00_and2_0" "$work/spare_drives.log" ||
        ! grep -Fq 'reaches u_snoop.snoop_hit$' "$work/spare_drives.log" ||
        grep -q "proving cone by cone" "$work/spare_drives.log"; then
    echo "EQUIVALENCE CASE FAIL: the proof did not stop at the spare check (see $work/spare_drives.log)"
    exit 1
fi
echo "EQUIVALENCE CASE PASS: the changed gate and the spare that drives a register fail the proof"
