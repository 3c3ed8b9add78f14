#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
# Usage: tools/eqcheck/run.sh NETLIST STAGES WORK_DIR, with the settings in tools.mk

set -euo pipefail

netlist=$1
stages=$2
work=$3

# Work in the real folder: the checker refuses paths through a link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

echo "eqcheck: writing the reference from the RTL"
remove_ports=()
for port in $SCAN_OUTPUTS; do
  remove_ports+=(--remove-port "$port")
done
lib_words=()
for lib in $EQ_LIBS; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$TOP" --all-boxes "${lib_words[@]}" "${remove_ports[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Give x in the reference any value only where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

echo "eqcheck: copying the netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" $SCAN_OUTPUTS <<'PY'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    # Drop the port from the module header and declare it as a wire
    text, count = re.subn(r'(\bmodule\s+\w+\s*\()([^;]*?)\);',
                          lambda m: m.group(1) + ', '.join(
                              p.strip() for p in m.group(2).split(',')
                              if p.strip() not in (port, '\\' + port)) + ');',
                          text, count=1, flags=re.S)
    text, count = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'wire\1' + port + ';', text)
    if count != 1:
        sys.exit(f'eqcheck: output {port} not found in {source}')
open(target, 'w').write(text)
PY

cp -r "$stages" "$work/in/stages"

echo "eqcheck: writing the job"
liberty=$(printf "'%s', " $EQ_LIBS)
clocks=$(printf "'%s', " $CLOCKS)
sed -e "s|@TOP@|$TOP|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|$CONSTANTS|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET_WALL_S@|$BUDGET_WALL_S|" \
    -e "s|@THREADS@|$THREADS|" \
    "$(dirname "$0")/job.yaml" > "$work/job.yaml"

echo "eqcheck: proving $netlist against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -eq 0 ]; then
  echo "EQCHECK PASS: $netlist equals the RTL"
else
  echo "EQCHECK FAIL: exit $status (1 not equal, 2 no answer, 3 to 5 refused or could not run); see $work/run.log"
fi
exit $status
