#!/usr/bin/env bash
# the bench's runs, as design.json lists them, in the four-state simulator
set -u -o pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=build/bench_poppy/$(basename "$design" .json)
mkdir -p "$out"
mapfile -t runs < <(python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
# the design description's defines, NAME=VALUE
mapfile -t defines < <(python3 -c 'import json, sys; [print(f"+define+{k}={v}") for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()]' "$design")

# sources as the description names them, so an ECO configuration runs its patched RTL and bench;
# the cell and macro models come from tb/models whatever the description lists
python3 - "$design" > "$out/files.f" <<'LIST'
import glob, json, sys
description = json.load(open(sys.argv[1]))
print("-timescale 1ns/1ps")
print("\n".join(description["files"]))
print("\n".join(sorted(glob.glob("tb/models/*.v"))))
print("\n".join(f for f in description["bench"]["files"] if not f.startswith("tb/models/")))
LIST
while read -r file; do
    [[ $file == -* || -f $file ]] || { echo "FAIL inputs: $file is missing (make gated-source builds the copy with the reset gates)"; exit 1; }
done < "$out/files.f"

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$out/$name.log
    # shellcheck disable=SC2086
    poppy sim "${defines[@]}" -f "$out/files.f" --top kernite_rqt_tb --seed 1 --threads 2 --build-threads 2 $run +period_ns=1 > "$log" 2>&1
    code=$?
    if [[ $code -eq 0 && $(tail -n 1 "$log") == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(grep -m1 -E 'FAIL|rror' "$log" || tail -n 1 "$log")"
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
