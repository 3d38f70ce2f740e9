#!/usr/bin/env bash
# usage: tb/run_wrap.sh [designs/kernite_rqt_eco1.json ...]   (both ECO configurations unless given)
set -u -o pipefail
cd "$(dirname "$0")/.."

wrap=build/eco1/wrap
run=+test=ctu_wrap
designs=("$@")
[ ${#designs[@]} -gt 0 ] || designs=(designs/kernite_rqt_eco1.json designs/kernite_rqt_8k_eco1.json)
total=$((2 * ${#designs[@]}))
[ -f "$wrap/tb/kernite_rqt_tb.sv" ] || { echo "FAIL inputs: $wrap is missing (make wrap-source builds it)"; echo "0 passed, $total failed"; exit 1; }
mkdir -p "$wrap/logs"

# each ECO description with the wrap run's bench, and this run alone
wrapped=()
for design in "${designs[@]}"; do
  stem=$(basename "$design" .json)_wrap
  if ! python3 - "$design" "$wrap" "$run" > "$wrap/$stem.json" <<'DESCRIPTION'
import json, sys
path, wrap, run = sys.argv[1:]
description = json.load(open(path))
bench = description["bench"]
bench["files"] = [f if f.startswith("tb/models/") else f.replace("build/reset_gates/eco1/src/", wrap + "/") for f in bench["files"]]
if f"{wrap}/tb/kernite_rqt_tb.sv" not in bench["files"]:
    sys.exit(f"{path} does not name the ECO 1 bench")
bench["plusargs"] = [run]
json.dump(description, sys.stdout, indent=2)
DESCRIPTION
  then
    echo "FAIL inputs: no wrap description from $design"
    echo "0 passed, $total failed"
    exit 1
  fi
  wrapped+=("$wrap/$stem.json")
done

# the two-state runs side by side, then the four-state ones, each on two threads
declare -A codes
logs=()
for simulator in verilator four_state; do
  declare -A jobs=()
  for description in "${wrapped[@]}"; do
    log=$wrap/logs/$(basename "$description" .json).$simulator.log
    if [ $simulator = verilator ]; then
      RUNS=$run DESIGN=$description tb/run_bench.sh > "$log" 2>&1 &
    else
      DESIGN=$description tools/bench_four_state.sh > "$log" 2>&1 &
    fi
    jobs[$log]=$!
    logs+=("$log")
  done
  for log in "${!jobs[@]}"; do
    wait "${jobs[$log]}"
    codes[$log]=$?
  done
done

# a run passes only with its runner's exit code 0 and its one run counted as passed
passed=0
failed=0
for log in "${logs[@]}"; do
  name=$(basename "$log" .log)
  if [ "${codes[$log]}" -eq 0 ] && grep -qx '1 passed, 0 failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -e '^FAIL' -e 'test=ctu_wrap' "$log"), see $log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq "$total" ]
