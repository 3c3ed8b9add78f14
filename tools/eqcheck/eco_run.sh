#!/usr/bin/env bash
# Equivalence of the ECO netlist, register by register
# Usage: tools/eqcheck/eco_run.sh NETLIST GOLDEN_NETLIST WORK_DIR, with the settings in tools.mk

set -uo pipefail

netlist=$1
golden=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

# Fail at once on a missing input: a proof that cannot run is no pass
stages=$(dirname "$golden")/stages
for input in "$netlist" "$golden" "$stages/ladder.txt" $RTL_FILES; do
  if [ ! -f "$input" ]; then
    echo "eco-equivalence: $input is missing"
    exit 2
  fi
done

# Work in the real folder: the checker refuses paths through a link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/cones" "$work/rtl" "$work/summary.txt"
mkdir -p "$work/cones/in" "$work/rtl/in"
: > "$work/cuts_left_out.txt"

echo "eco-equivalence: writing the reference from the RTL"
remove_ports=()
for port in $SCAN_OUTPUTS; do
  remove_ports+=(--remove-port "$port")
done
lib_words=()
for lib in $EQ_LIBS; do
  lib_words+=(--lib "$lib")
done
if ! gatesyn ref --top "$TOP" --all-boxes "${lib_words[@]}" "${remove_ports[@]}" \
    --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  exit 2
fi

# Let an x of the RTL take any value only where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/ref.findings"; then
  golden_x=dont_care
fi

# write_job TEMPLATE TARGET
write_job() {
  local liberty clocks
  liberty=$(printf "'%s', " $EQ_LIBS)
  clocks=$(printf "'%s', " $CLOCKS)
  sed -e "s|@TOP@|$TOP|g" \
      -e "s|@LIBERTY@|${liberty%, }|" \
      -e "s|@CLOCKS@|${clocks%, }|" \
      -e "s|@CONSTANTS@|$CONSTANTS|" \
      -e "s|@GOLDEN_X@|$golden_x|" \
      -e "s|@BUDGET_WALL_S@|$BUDGET_WALL_S|" \
      -e "s|@THREADS@|$THREADS|" \
      "$here/$1" > "$2"
}

# prepare: copies without scan outputs, the lockup latch passed through, and the cut points
prepare() {
  python3 "$here/eco_prepare.py" --golden "$golden" --netlist "$netlist" \
    --out-golden "$work/cones/in/golden.v" --out-netlist "$work/cones/in/net.v" \
    --out-whole "$work/rtl/in/net.v" --cuts "$work/cuts.tsv" --stats "$work/stats.txt" \
    --skip-cuts "$work/cuts_left_out.txt" --liberty $EQ_LIBS \
    --remove-port $SCAN_OUTPUTS --transparent $SCAN_ONLY_LATCHES --cone-limit "$CONE_LIMIT"
}

echo "eco-equivalence: copying $netlist and $golden"
prepare || exit 2

# Prove each register's next state, each output and each SRAM pin on its own. A cut point
# whose driver differs, or that a differing cone reads, is left out and the proof run again,
# so the last round stands on cut points that it proved.
write_job eco_cones.yaml "$work/cones/job.yaml"
for round in 1 2 3 4; do
  echo "eco-equivalence: proving cone by cone, round $round, $(awk '$1 == "cut_points" {print $2}' "$work/stats.txt") cut points"
  (cd "$work/cones" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  echo "eco-equivalence: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/cones/run.log" || echo 'no verdict')"
  [ $status -eq 0 ] && break
  python3 "$here/eco_summary.py" --failing-cuts --cones "$work/cones/report.json" --rtl "$work/rtl/report.json" \
    --cuts "$work/cuts.tsv" --stats "$work/stats.txt" --left-out "$work/cuts_left_out.txt" > "$work/cuts_failing.txt"
  [ -s "$work/cuts_failing.txt" ] || break
  echo "eco-equivalence: leaving out $(wc -l < "$work/cuts_failing.txt") cut points that did not hold"
  cat "$work/cuts_failing.txt" >> "$work/cuts_left_out.txt"
  prepare > /dev/null || exit 2
done

# Prove the netlist against the RTL as a whole, which takes the values that the RTL leaves
# open. A failed cone already fails the proof, and the search for a difference can take
# the whole budget, so this runs only after every cone is proved.
if [ "$status" -eq 0 ]; then
  echo "eco-equivalence: proving the netlist against the RTL as a whole"
  cp -r "$stages" "$work/rtl/in/stages"
  write_job eco_rtl.yaml "$work/rtl/job.yaml"
  (cd "$work/rtl" && eqcheck --config job.yaml > run.log 2>&1)
  echo "eco-equivalence: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/rtl/run.log" || echo 'no verdict')"
fi

python3 "$here/eco_summary.py" --cones "$work/cones/report.json" --rtl "$work/rtl/report.json" \
  --cuts "$work/cuts.tsv" --stats "$work/stats.txt" --left-out "$work/cuts_left_out.txt" \
  | tee "$work/summary.txt"
verdict=${PIPESTATUS[0]}
echo "eco-equivalence: logs in $work/cones/run.log and $work/rtl/run.log"
exit "$verdict"
