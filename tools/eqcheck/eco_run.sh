#!/usr/bin/env bash
# Equivalence of a routed netlist, register by register
# Usage: tools/eqcheck/eco_run.sh NETLIST GOLDEN_NETLIST WORK_DIR, with the settings in tools.mk

set -uo pipefail

netlist=$1
golden=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

label=${EQ_LABEL:-eco-equivalence}

# Fail at once on a missing setting or input: a proof that cannot run is no pass
for setting in TOP THREADS CLOCKS EQ_LIBS SCAN_OUTPUTS CONSTANTS SCAN_ONLY_LATCHES CONE_LIMIT BUDGET_WALL_S \
    DESIGN_JSON SPARE_TIE SPARE_TIE_FANOUT; do
  if [ -z "${!setting:-}" ]; then
    echo "$label: $setting is not set"
    exit 2
  fi
done
SPARE_GROUP=${SPARE_GROUP:-}
stages=$(dirname "$golden")/stages
for input in "$netlist" "$golden" "$stages/ladder.txt" "$DESIGN_JSON"; do
  if [ ! -f "$input" ]; then
    echo "$label: $input is missing"
    exit 2
  fi
done

# Take each RTL file beside the design's list where it stands there, else from the top folder
if ! rtl_files=$(python3 - "$DESIGN_JSON" <<'PY'
import json
import os
import sys

folder = os.path.dirname(sys.argv[1])
for name in json.load(open(sys.argv[1]))['files']:
    beside = os.path.normpath(os.path.join(folder, name))
    print(beside if os.path.isfile(beside) else name)
PY
); then
  echo "$label: cannot read the file list of $DESIGN_JSON"
  exit 2
fi
changed=()
for file in $rtl_files; do
  if [ ! -f "$file" ]; then
    echo "$label: $file is missing"
    exit 2
  fi
  if ! cmp -s "$file" "rtl/$(basename "$file")"; then
    changed+=("$(basename "$file")")
  fi
done
count=$(echo $rtl_files | wc -w)
echo "$label: RTL of $DESIGN_JSON, $count files, ${#changed[@]} unlike rtl/${changed:+: ${changed[*]}}"

# Work in the real folder: the checker refuses paths through a link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/cones" "$work/rtl" "$work/summary.txt"
mkdir -p "$work/cones/in" "$work/rtl/in"
: > "$work/cuts_left_out.txt"

# prepare: copies without scan outputs and unused spares, the lockup latch passed through,
# and the cut points. Exit 1 is a spare that drives logic, anything else is no answer.
prepare() {
  python3 "$here/eco_prepare.py" --golden "$golden" --netlist "$netlist" \
    --out-golden "$work/cones/in/golden.v" --out-netlist "$work/cones/in/net.v" \
    --out-whole "$work/rtl/in/net.v" --cuts "$work/cuts.tsv" --stats "$work/stats.txt" \
    --skip-cuts "$work/cuts_left_out.txt" --liberty $EQ_LIBS \
    --remove-port $SCAN_OUTPUTS --transparent $SCAN_ONLY_LATCHES --cone-limit "$CONE_LIMIT" \
    --spare-group $SPARE_GROUP --spare-tie "$SPARE_TIE" --spare-tie-fanout "$SPARE_TIE_FANOUT" \
    --constants "$CONSTANTS"
}

echo "$label: copying $netlist and $golden"
prepare
status=$?
if [ $status -ne 0 ]; then
  [ $status -eq 1 ] || status=2
  echo "$label: stopped before the proof (exit $status)"
  exit $status
fi

echo "$label: writing the reference from the RTL"
remove_ports=()
for port in $SCAN_OUTPUTS; do
  remove_ports+=(--remove-port "$port")
done
lib_words=()
for lib in $EQ_LIBS; do
  lib_words+=(--lib "$lib")
done
if ! gatesyn ref --top "$TOP" --all-boxes "${lib_words[@]}" "${remove_ports[@]}" \
    --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $rtl_files > "$work/ref.log" 2>&1; then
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

# Prove each register's next state, each output and each SRAM pin on its own. A cut point
# whose driver differs, or that a differing cone reads, is left out and the proof run again,
# so the last round stands on cut points that it proved.
write_job eco_cones.yaml "$work/cones/job.yaml"
for round in 1 2 3 4; do
  echo "$label: proving cone by cone, round $round, $(awk '$1 == "cut_points" {print $2}' "$work/stats.txt") cut points"
  (cd "$work/cones" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  echo "$label: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/cones/run.log" || echo 'no verdict')"
  [ $status -eq 0 ] && break
  python3 "$here/eco_summary.py" --failing-cuts --cones "$work/cones/report.json" --rtl "$work/rtl/report.json" \
    --cuts "$work/cuts.tsv" --stats "$work/stats.txt" --left-out "$work/cuts_left_out.txt" > "$work/cuts_failing.txt"
  [ -s "$work/cuts_failing.txt" ] || break
  echo "$label: leaving out $(wc -l < "$work/cuts_failing.txt") cut points that did not hold"
  cat "$work/cuts_failing.txt" >> "$work/cuts_left_out.txt"
  prepare > /dev/null || exit 2
done

# Prove the netlist against the RTL as a whole, which takes the values that the RTL leaves
# open. A failed cone already fails the proof, and the search for a difference can take
# the whole budget, so this runs only after every cone is proved.
if [ "$status" -eq 0 ]; then
  echo "$label: proving the netlist against the RTL as a whole"
  cp -r "$stages" "$work/rtl/in/stages"
  write_job eco_rtl.yaml "$work/rtl/job.yaml"
  (cd "$work/rtl" && eqcheck --config job.yaml > run.log 2>&1)
  echo "$label: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/rtl/run.log" || echo 'no verdict')"
fi

python3 "$here/eco_summary.py" --cones "$work/cones/report.json" --rtl "$work/rtl/report.json" \
  --cuts "$work/cuts.tsv" --stats "$work/stats.txt" --left-out "$work/cuts_left_out.txt" \
  | tee "$work/summary.txt"
verdict=${PIPESTATUS[0]}
echo "$label: logs in $work/cones/run.log and $work/rtl/run.log"
exit "$verdict"
