#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_DIR:-build/checks}/reset
platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}
build=${BUILD_DIR:-build/flow}
design=${DESIGN:-design.json}
synth=$build/synth/kernite_rqt.v
final=$build/final/kernite_rqt.v
failed=0
mkdir -p "$out"

simulate() {
    local name=$1
    local log=$out/$1.log
    shift
    if poppy sim -timescale 1ns/1ps "$@" tb/reset_check_tb.sv --top reset_check_tb --seed 1 \
        --threads 2 --build-threads 2 > "$log" 2>&1 && grep -q '^RESET CHECK PASS' "$log"; then
        echo "PASS $name: control outputs known after reset, and low while it is asserted"
    else
        failed=1
        local first
        first=$(grep -m1 -E 'control outputs wrong|error|FAIL' "$log")
        echo "FAIL $name: ${first:-no verdict, see $log}"
    fi
}

# rtl
if ! rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
    echo "FAIL rtl: no file list in $design"
    exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(f"+define+{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design")
# shellcheck disable=SC2086
simulate rtl $defines $rtl tb/models/*.v

# netlists with the kit's cell models, timing off
if ! python3 scripts/cell_models.py --platform "$platform" --out "$out/cells.v" > "$out/cells.log" 2>&1; then
    echo "FAIL cell models: $(tail -1 "$out/cells.log")"
    exit 1
fi
for netlist in "$synth" "$final"; do
    name=$(basename "$(dirname "$netlist")")_netlist
    if [[ ! -f $netlist ]]; then
        if [[ $netlist == "$synth" ]]; then
            failed=1
            echo "FAIL $name: $netlist is missing"
        else
            echo "NOT RUN $name: $netlist is not built yet"
        fi
        continue
    fi
    simulate "$name" -nospecify "$out/cells.v" tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v "$netlist"
done

exit $failed
