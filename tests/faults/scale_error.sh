#!/usr/bin/env bash
# usage: tests/faults/scale_error.sh [designs/kernite_rqt_8k_eco2.json]
set -u -o pipefail
cd "$(dirname "$0")/../.."

design=${1:-designs/kernite_rqt_8k_eco2.json}
source=build/reset_gates/eco2/src
[ -f "$source/rtl/files.f" ] || { echo "FAIL inputs: $source is missing (make gated-source builds it)"; exit 1; }
[ -f "$design" ] || { echo "FAIL inputs: $design is missing"; exit 1; }

# fault, the run that must fail, and a line that it must print
faults=(
  "scale_error_never|test=malformed|read of 0x10: 00000000, expected 00000008"
  "scale_error_field4|test=malformed|read of 0x10: 0000000f, expected 00000007"
  "scale_error_dropped|test=malformed|read of 0x10: 00000009, expected 00000001"
  "scale_error_clear_wins|test=axi|ERROR 1000, clear of 1000 and a bit 3 error [-0-9]* edges after it: ERROR 00000000,"
  "scale_error_no_capture|test=malformed|read of 0x1c: 00000000, expected 00000002"
  "scale_error_no_hold|test=malformed|read of 0x1c: 00000005, expected 00000004"
  "scale_error_core_reset|test=reset_core,reset_entry|read of 0x10: 00000008, expected 00000000"
  "scale_error_cfg_reset|test=reset_cfg|read of 0x10: 00000000, expected 00000008"
  "scale_error_read_reset|test=axi|ERROR read taken 0 edges after rst_n fell: 00000008, expected 00000000"
)

failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault run says <<< "$entry"
  name=${fault}_$(basename "$design" .json)
  copy=build/eco2/faults/$name

  # the patched sources again, with the fault on top
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -rp "$source" "$copy/src"
  if ! patch -s -d "$copy/src" -p1 < "tests/faults/$fault.patch"; then
    echo "FAIL $fault: the patch does not apply"
    failed=1
    continue
  fi
  sed "s@$source/@$copy/src/@g" "$design" > "$copy.json"

  DESIGN=$copy.json tb/run_bench.sh > "$copy.log" 2>&1
  log=build/bench/$name/run.$run.log
  if [ ! -f "$log" ]; then
    echo "FAIL $fault: no $run log, see $copy.log"
    failed=1
  elif grep -q 'BENCH PASS' "$log" || ! grep -q "$says" "$log"; then
    echo "FAIL $fault: $run passed or did not print '$says', see $log"
    failed=1
  else
    echo "PASS $fault: $run fails, $(grep -m 1 "$says" "$log")"
  fi
done
[ $failed -eq 0 ]
