#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_DIR:-build/checks}/scan
platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}
build=${BUILD_DIR:-build/flow}
placed_db=$build/placed.odb
placed=$out/placed.v
final=$build/final/kernite_rqt.v
chains=$build/scan_chains.txt
mkdir -p "$out"

# netlist of the placed database, written again whenever the database is newer
write_placed() {
    if [[ ! -f $placed_db ]]; then
        echo "FAIL placed netlist: $placed_db is missing"
        return 1
    fi
    [[ -f $placed && $placed -nt $placed_db ]] && return 0
    printf 'read_db %s\nwrite_verilog %s\n' "$placed_db" "$placed" > "$out/write_netlist.tcl"
    if ! laypnr -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || [[ ! -s $placed ]]; then
        rm -f "$placed"
        echo "FAIL placed netlist: no netlist written, see $out/write_netlist.log"
        return 1
    fi
}

if [[ ${1:-} == write ]]; then
    write_placed
    exit
fi

failed=0
if [[ ! -f $chains ]]; then
    echo "FAIL chain order: $chains is missing"
    exit 1
fi
lengths=$(awk '$1 == "chain" { printf "+length_%s=%s ", $2, $6 }' "$chains")
clocks=$(awk '$1 == "chain" { printf "%s:%s ", $2, $3 }' "$chains")
count=$(awk '$1 == "chain"' "$chains" | wc -l)
if [[ $count -eq 16 && $clocks == *" 15:cfg_clk "* && $(grep -o ':cfg_clk' <<< "$clocks" | wc -l) -eq 1 ]]; then
    echo "PASS chain order: 16 chains, chain 15 alone on cfg_clk"
else
    failed=1
    echo "FAIL chain order: $count chains, clocks $clocks"
fi

if ! python3 scripts/cell_models.py --platform "$platform" --out "$out/cells.v" > "$out/cells.log" 2>&1; then
    echo "FAIL cell models: $(tail -1 "$out/cells.log")"
    exit 1
fi

shift_netlist() {
    local name=$1
    local netlist=$2
    local log=$out/$name.log
    poppy sim -timescale 1ns/1ps -nospecify "$out/cells.v" tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v \
        "$netlist" tb/scan_shift_tb.sv --top scan_shift_tb --seed 1 --threads 2 --build-threads 2 $lengths > "$log" 2>&1
    local status=$?
    local chain
    for chain in $(awk '$1 == "chain" { print $2 }' "$chains"); do
        local clock length verdict
        clock=$(awk -v c="$chain" '$1 == "chain" && $2 == c { print $3 }' "$chains")
        length=$(awk -v c="$chain" '$1 == "chain" && $2 == c { print $6 }' "$chains")
        verdict=$(grep "^CHAIN $chain FAIL" "$log" | head -1)
        if [[ $status -eq 0 && -z $verdict ]] && grep -q "^CHAIN $chain PASS" "$log"; then
            echo "PASS $name chain $chain ($clock, $length flops): $(grep "^CHAIN $chain PASS" "$log" | cut -d' ' -f4-)"
        else
            failed=1
            echo "FAIL $name chain $chain ($clock, $length flops): ${verdict#CHAIN $chain FAIL: }${verdict:-no verdict, see $log}"
        fi
    done
}

# an ECO layout is changed after routing and has only its final netlist
if [[ ${SCAN_PLACED:-yes} == no ]]; then
    echo "NOT RUN placed: the layout has no placed stage of its own"
    if [[ -f $final ]]; then
        shift_netlist final "$final"
    else
        failed=1
        echo "FAIL final: $final is missing"
    fi
else
    if write_placed; then
        shift_netlist placed "$placed"
    else
        failed=1
    fi
    if [[ -f $final ]]; then
        shift_netlist final "$final"
    else
        echo "NOT RUN final: $final is not built yet"
    fi
fi

exit $failed
