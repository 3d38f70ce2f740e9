#!/usr/bin/env bash
# usage: tb/run_bench.sh [+plusarg ...]   (extra plusargs go to every run)
set -u
cd "$(dirname "$0")/.."

# the design description: design.json, or another configuration's (DESIGN=designs/kernite_rqt_8k.json)
description=${DESIGN:-design.json}
folder=build/bench/$(basename "$description" .json)
mkdir -p "$folder"
defines=()
if [ -f "$description" ]; then
  mapfile -t defines < <(python3 -c 'import json, sys; [print(f"+define+{k}={v}") for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()]' "$description")
fi

# design sources as the description or rtl/files.f list them, else the package ahead of the other RTL
if [ -n "${DESIGN_FILES:-}" ]; then
  read -r -a design <<< "$DESIGN_FILES"
elif [ -f "$description" ]; then
  mapfile -t design < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$description")
elif [ -f rtl/files.f ]; then
  mapfile -t design < <(grep -v -e '^[[:space:]]*$' -e '^#' -e '^//' rtl/files.f)
else
  design=(rtl/kernite_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/kernite_pkg.sv ] || design+=("$file")
  done
fi

# the bench as the description names it (an ECO configuration's patched copy), else tb/kernite_rqt_tb.sv
bench=(tb/kernite_rqt_tb.sv)
if [ -f "$description" ]; then
  mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.startswith("tb/models/")]' "$description")
fi

runs=(
  "+test=workload"
  "+test=latency"
  "+test=single"
  "+test=sizes"
  "+test=stalls +seed=1"
  "+test=config"
  "+test=reset_core +reset_entry"
  "+test=reset_cfg"
  "+test=axi"
  "+test=malformed"
  "+test=random"
  "+test=crosscomp"
)
# another list of runs, one a line (RUNS=+test=ctu_wrap)
if [ -n "${RUNS:-}" ]; then
  mapfile -t runs <<< "$RUNS"
fi

echo "building the bench in $folder"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --top-module kernite_rqt_tb --Mdir "$folder/obj" -o kernite_rqt_tb "${defines[@]}" \
    "${design[@]}" tb/models/*.v "${bench[@]}" > "$folder/build.log" 2>&1; then
  grep -m 5 '%Error' "$folder/build.log"
  echo "the bench did not build, see $folder/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start_all=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$folder/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$folder/obj/kernite_rqt_tb" +verilator+seed+1 $run "$@" +period_ns=1 > "$log" 2>&1
  code=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -e '^FAIL' -e '%Error' "$log")
    [ -n "$first" ] && last="$last | $first"
  fi
  printf '%-22s %3d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$last"
  grep '^FIGURE ' "$log" | sed 's/^/                       /'
done
total=$((($(date +%s%N) - start_all) / 1000000))
printf 'all runs %d.%03d s\n' $((total / 1000)) $((total % 1000))
budget=0
if [ $total -gt 40000 ]; then
  echo "the runs took more than the 40 s budget"
  budget=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $budget -eq 0 ]
