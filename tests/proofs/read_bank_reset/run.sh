#!/usr/bin/env bash
# Read bank reset proof

set -u

bad=0
rtl=build/l1d_130/design/rtl
for arg in "$@"; do
  case $arg in
    --bad) bad=1 ;;
    -h|--help) echo "usage: $0 [--bad] [RTL_DIR]"; exit 0 ;;
    *) rtl=$arg ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
work=${PROOF_WORK:-build/proofs/read_bank_reset}
[ "$bad" = 1 ] && work=$work-bad

# Check the tools and the RTL
for tool in yosys sby yosys-abc; do
  if ! command -v "$tool" >/dev/null; then
    echo "UNDECIDED: $tool not found"
    exit 2
  fi
done
if [ ! -f "$rtl/l1d_read_bank.sv" ] || [ ! -f "$rtl/l1d_array_ctrl.sv" ]; then
  echo "UNDECIDED: no read bank RTL in $rtl (make speed-design builds it)"
  exit 2
fi

# Copy the RTL and the proof files
echo "read bank proof: RTL from $rtl, work in $work"
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"
rm -f "$work/rtl/l1d_clock_gate.sv"
cp "$here"/read_bank_reset.sby "$here"/readers.ys "$here"/*.sv "$work/"
cp "$rtl/l1d_read_bank.sv" "$work/"

# Build mutant 9, which takes the reset off way1_held
sed -e 's/^module l1d_read_bank\b/module l1d_read_bank_mutant/' \
    -e "/way1_held <= '0;/d" \
    -e '/way1_held <= way1_data;/d' \
    -e 's/^  assign read_data/  always_ff @(posedge gated_clk) begin\n    way1_held <= way1_data;\n  end\n\n&/' \
    "$rtl/l1d_read_bank.sv" > "$work/l1d_read_bank_mutant.sv"
if [ "$(grep -c 'way1_held <=' "$work/l1d_read_bank_mutant.sv")" != 1 ] ||
   ! grep -q 'always_ff @(posedge gated_clk) begin' "$work/l1d_read_bank_mutant.sv"; then
  echo "UNDECIDED: the read bank RTL has changed, mutant not built"
  exit 2
fi

# Break both proofs for the bad case
if [ "$bad" = 1 ]; then
  sed -i 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge clk) begin/' "$work/l1d_read_bank_mutant.sv"
  sed -i "s/bank_capture <= bank_read;/bank_capture <= bank_read \& 2'b10;/" "$work/rtl/l1d_array_ctrl.sv"
  if ! grep -q "bank_capture <= bank_read & 2'b10;" "$work/rtl/l1d_array_ctrl.sv"; then
    echo "UNDECIDED: the array controller RTL has changed, bad case not built"
    exit 2
  fi
  echo "bad case: way 1 loads on every clock, and the even bank is never captured"
fi

# Keep TMPDIR short, because abc can hang with a long one
export TMPDIR=/tmp

failed=0
unknown=0

# Run one task and print its status
run_task() {
  local task=$1
  local start=$SECONDS
  echo "running $task ..."
  (cd "$work" && sby -f read_bank_reset.sby "$task" > "$task.log" 2>&1)
  local status
  status=$(cat "$work/read_bank_reset_$task/status" 2>/dev/null | awk '{print $1}')
  echo "$task: ${status:-ERROR} in $((SECONDS - start)) s"
  grep -h 'failed assertion' "$work/$task.log" | sed 's/^.*summary: */  /'
  last_status=${status:-ERROR}
}

if [ "$bad" = 0 ]; then
  run_task bank_any
  if [ "$last_status" != FAIL ]; then
    echo "UNDECIDED: the mutant bank should differ from the original before its first capture"
    exit 2
  fi
fi

for task in bank readers; do
  run_task "$task"
  case $last_status in
    PASS) ;;
    FAIL) failed=1 ;;
    *) unknown=1 ;;
  esac
done

if [ "$failed" = 1 ]; then
  echo "COUNTEREXAMPLE: see $work/*.log"
  exit 1
fi
if [ "$unknown" = 1 ]; then
  echo "UNDECIDED: see $work/*.log"
  exit 2
fi
echo "PROVED: mutant 9 matches the original bank once captured, and no reader takes the even bank before that"
exit 0
