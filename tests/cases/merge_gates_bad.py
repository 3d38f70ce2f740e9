#!/usr/bin/env python3
"""Fault cases of scripts/merge_gate_copies.py on a netlist with clock-gate copies.

usage: merge_gates_bad.py NETLIST WORK_DIR TECH_JSON

Two bad copies of the netlist, each of which the merge must refuse with FAIL and write nothing:
one copy's enable taken from another gate's enable net, and one copy's enable taken one inverter
earlier (the other polarity), or, where no copy's enable comes from an inverter, through an inverter
that the case adds. A third run names a solver that is not installed, which must fail
too, since a proof that cannot run is no proof."""
import json
import os
import re
import subprocess
import sys

netlist, work = sys.argv[1], sys.argv[2]
tech = json.load(open(sys.argv[3]))
liberty = tech["libs_slow"] + tech["macro_libs"]
os.makedirs(work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "merge_gate_copies.py")
text = open(netlist).read()

gates = re.findall(r"ICG\w+ (\\\S+ |\w+)\s*\(\.ENA\((\\\S+ |[^()\s]+)\)", text)
enable = {name.strip(): net.strip() for name, net in gates}
copies = [name for name in enable if re.match(r"^(.*)_(\d+)$", name) and re.match(r"^(.*)_(\d+)$", name).group(1) in enable]
if not copies:
    sys.exit("merge_gates_bad: the netlist has no clock-gate copies to spoil")


def with_enable(gate, net):
    pattern = re.compile(r"(ICG\w+ " + re.escape(gate) + r"\s*\s*\(\.ENA\()(\\\S+ |[^()\s]+)(\))")
    spoiled, count = pattern.subn(lambda m: m.group(1) + net + (" " if net.startswith("\\") else "") + m.group(3), text)
    if count != 1:
        sys.exit(f"merge_gates_bad: could not reconnect {gate}")
    return spoiled


cases = []
# another root: the enable of a gate that is neither this copy's original nor another copy of it
copy = copies[0]
original = re.match(r"^(.*)_(\d+)$", copy).group(1)
other = next(name for name in enable if not name.startswith(original))
cases.append(("enable from another gate's net", with_enable(copy, enable[other]), f"{copy}/ENA (", []))

# the other polarity: a copy whose enable an inverter drives, reconnected to that inverter's input
drivers = dict((y.strip(), a.strip()) for a, y in re.findall(
    r"INV\w+ \S+\s*\(\.A\((\\\S+ |[^()\s]+)\),\s*\.Y\((\\\S+ |[^()\s]+)\)\)", text))
inverted = next((name for name in copies if enable[name] in drivers), None)
if inverted is not None:
    cases.append(("enable one inverter earlier", with_enable(inverted, drivers[enable[inverted]]), f"{inverted}/ENA (", []))
else:
    # no copy's enable comes from an inverter in this netlist: the case adds one, between the copy's
    # enable net and its ENA pin, which gives the copy the other polarity all the same
    inverted = copies[-1]
    spoiled = with_enable(inverted, "merge_gates_bad_inverted")
    end = spoiled.rindex("endmodule")
    net = enable[inverted] + (" " if enable[inverted].startswith("\\") else "")
    added = (f"  wire merge_gates_bad_inverted;\n"
             f"  INVx1_ASAP7_75t_R merge_gates_bad_inverter (.A({net}), .Y(merge_gates_bad_inverted));\n")
    cases.append(("enable through an added inverter", spoiled[:end] + added + spoiled[end:], f"{inverted}/ENA (", []))
cases.append(("missing solver", text, "did not run", ["--solver", "no-such-solver"]))

missed = 0
for name, content, expected, options in cases:
    bad = os.path.join(work, "bad.v")
    out = os.path.join(work, "merged.v")
    if os.path.exists(out):
        os.remove(out)
    with open(bad, "w") as handle:
        handle.write(content)
    result = subprocess.run([sys.executable, script, bad, out, "--liberty", *liberty, *options],
                            capture_output=True, text=True)
    caught = [row for row in result.stdout.splitlines() if row.startswith("FAIL merge: ") and expected in row]
    if result.returncode == 1 and caught and not os.path.exists(out):
        print(f"merge_gates_bad: the {name} fails the merge, as it must: {caught[0]}")
    else:
        print(f"merge_gates_bad: the merge did not refuse the {name}")
        print(result.stdout, end="")
        missed += 1
sys.exit(1 if missed else 0)
