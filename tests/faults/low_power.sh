#!/usr/bin/env bash
# usage: tests/faults/low_power.sh [build/reset_gates/lp/src]
set -u -o pipefail
cd "$(dirname "$0")/../.."

source=${1:-build/reset_gates/lp/src}
source=${source%/}
design=designs/kernite_rqt_8k_lp.json
[ -f "$source/rtl/kernite_rqt.sv" ] || { echo "FAIL inputs: $source is missing (make gated-source builds it)"; exit 1; }
[ -f "$design" ] || { echo "FAIL inputs: $design is missing"; exit 1; }
grep -q '"build/reset_gates/lp/src/rtl/' "$design" || { echo "FAIL inputs: $design does not take its RTL from build/reset_gates/lp/src"; exit 1; }

# fault, the run that must fail, and a line that it must print
faults=(
  "lp_macro_enable_on|+test=workload|u_coef_buffer.u_bank0.macro_clock_only_on_access: 'assert' failed"
  "lp_macro_enable_off|+test=workload|u_transpose_buffer.u_bank0.macro_write_clock_on_access: 'assert' failed"
  "lp_register_stall|+test=stalls +seed=1|u_post_process.scaled_clock_only_on_load: 'assert' failed"
)

failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault run says <<< "$entry"
  name=${fault}_$(basename "$design" .json)
  copy=build/lp/faults/$name

  # the gated sources again, with the fault on top
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp -rp "$source/rtl" "$source/tb" "$source/model" "$copy/src/"
  if ! patch -s -d "$copy/src" -p1 < "tests/faults/$fault.patch"; then
    echo "FAIL $fault: the patch does not apply"
    failed=1
    continue
  fi
  sed "s@build/reset_gates/lp/src/@$copy/src/@g" "$design" > "$copy.json"

  # only the run that must fail, and no log left from an earlier build
  log=build/bench/$name/run.$(echo "$run" | tr -d '+' | tr ' ' ',').log
  rm -f "$log"
  RUNS=$run DESIGN=$copy.json tb/run_bench.sh > "$copy.log" 2>&1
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
