#!/bin/bash
# usage: tools/equivalence.sh BUILD_DIR FILE_LIST, with EQUIVALENCE_NETLIST naming another netlist than the placed one
set -euo pipefail
root=$(pwd)
build=$(realpath "$1")
file_list=$2
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# the scan ports were tied off in the RTL and are stitched in the netlist, so the outputs leave both sides
netlist=$(realpath "${EQUIVALENCE_NETLIST:-$build/placed.v}")
echo "netlist: $netlist"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
grep -q "wire \[15:0\] scan_out;" "$work/in/netlist.v"

# copies of a clock gate (the grade's placement splits large gates) are folded back into their
# original once the script has proved each copy's clock, enable and test enable equal to the
# original's, because the checker pairs each register with the gate that synthesis gave it
gate_libs=$(python3 -c "import json; t = json.load(open('$build/tech/tech.json')); print(' '.join(t['libs_slow'] + t['macro_libs']))")
python3 "$root/scripts/merge_gate_copies.py" "$work/in/netlist.v" "$work/in/merged.v" --liberty $gate_libs
mv "$work/in/merged.v" "$work/in/netlist.v"

# A metal-only change holds its new registers in spare flip-flops, which keep their spare names in
# the layout. The checker pairs registers by name, so its copy of the netlist names each used spare
# after the register that it holds (ECO_REGISTERS: spare and register, one pair a line).
if [ -n "${ECO_REGISTERS:-}" ]; then
    python3 - "$work/in/netlist.v" "$ECO_REGISTERS" <<'PY'
import re, sys
path, pairs = sys.argv[1], sys.argv[2]
text = open(path).read()
for line in open(pairs):
    if not line.strip():
        continue
    spare, register = line.split()
    text, count = re.subn(rf"(\n\s*\w+\s+){re.escape(spare)}(\s*\()", lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"equivalence: spare {spare} found {count} times in {path}")
    print(f"equivalence: {spare} named {register}")
open(path, "w").write(text)
PY
fi

cp -r "$build/synth/stages" "$work/in/stages"

# reference from the RTL, in the file list's order
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list" | grep -v '^[[:space:]]*[-+]' | tr -s ' \t' '\n\n' | sed "s@^@$root/@")
libs=$(python3 -c "import json; t = json.load(open('$build/tech/tech.json')); print(' '.join(t['libs_slow'] + t['macro_libs']))")
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
define_options=$(for define in ${DEFINES:-}; do printf -- '-D %s ' "$define"; done)
gatesyn ref --top kernite_rqt $lib_options $define_options --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/reference.v" $sources
echo "findings: $(wc -l < "$work/findings.txt")"
cut -d' ' -f1 "$work/findings.txt" | sort | uniq -c

# job file, with the libraries of every threshold
list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed "s@LIBERTY_FILES@[${list%, }]@" "$root/tools/equivalence.yaml" > "$work/job.yaml"

# the checker wants the real folder, with its inputs one folder below
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
if [ "$status" -ne 0 ]; then
    exit 1
fi
touch "$work/passed"
