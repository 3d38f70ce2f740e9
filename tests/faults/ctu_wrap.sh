#!/usr/bin/env bash
# usage: tests/faults/ctu_wrap.sh [designs/kernite_rqt_eco1.json | designs/kernite_rqt_8k_eco1.json]
set -u -o pipefail
cd "$(dirname "$0")/../.."

design=${1:-designs/kernite_rqt_eco1.json}
source=build/reset_gates/eco1/src
wrap=build/eco1/wrap
[ -f "$source/rtl/files.f" ] || { echo "FAIL inputs: $source is missing (make gated-source builds it)"; exit 1; }
[ -f "$wrap/tb/kernite_rqt_tb.sv" ] || { echo "FAIL inputs: $wrap is missing (make wrap-source builds it)"; exit 1; }
[ -f "$design" ] || { echo "FAIL inputs: $design is missing"; exit 1; }

# fault and a line that the ctu_wrap run must print
faults=(
  "ctu_wrap_count_b31|read of 0x1c: 00000000, expected 80000000"
  "ctu_wrap_read_b31|read of 0x1c: 00000000, expected 80000000"
)

failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault says <<< "$entry"
  name=${fault}_$(basename "$design" .json)
  copy=build/eco1/faults/$name

  # the patched RTL again with the fault on top, under the wrap run's bench
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -rp "$source/rtl" "$copy/rtl"
  if ! patch -s -d "$copy" -p1 < "tests/faults/$fault.patch"; then
    echo "FAIL $fault: the patch does not apply"
    failed=1
    continue
  fi
  sed -e "s@$source/rtl/@$copy/rtl/@g" -e "s@$source/tb/@$wrap/tb/@g" "$design" > "$copy.json"

  RUNS=+test=ctu_wrap DESIGN=$copy.json tb/run_bench.sh > "$copy.log" 2>&1
  log=build/bench/$name/run.test=ctu_wrap.log
  if [ ! -f "$log" ]; then
    echo "FAIL $fault: no ctu_wrap log, see $copy.log"
    failed=1
  elif grep -q 'BENCH PASS' "$log" || ! grep -q "$says" "$log"; then
    echo "FAIL $fault: ctu_wrap passed or did not print '$says', see $log"
    failed=1
  else
    echo "PASS $fault: ctu_wrap fails, $(grep -m 1 "$says" "$log")"
  fi
done
[ $failed -eq 0 ]
