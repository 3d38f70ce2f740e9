#!/usr/bin/env python3
"""Folds the copies of a clock gate back into the gate in a copy of a netlist.

usage: merge_gate_copies.py NETLIST_IN NETLIST_OUT [--gate-cell PATTERN]

The placement of the speed grade splits each clock gate of more than flow(gate_registers)
registers into copies named NAME_k beside their registers. A copy is the same gate: its clock,
enable and test enable come from the original's nets, through buffers and inverter pairs that repair
or the scan enable's tree put there. This script proves that for each copy, from the netlist itself:
it traces each input pin of the copy and of the original back through buffers and inverters (cells
with one input A and one output Y whose names start with BUF or INV) to the first net driven by
anything else, counting the inverters, and requires the same root net with the same parity of
inverters on every pin. It then removes the copy and connects the copy's gated-clock net to the original's
output, so the netlist holds one gate for each of synthesis's. Any copy whose inputs have other roots,
or a gate without an original, stops the script with FAIL, and nothing is written.
A netlist without copies is written unchanged."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")


def clean(name):
    return name.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--gate-cell", default="ICG", help="start of the clock gate's cell name")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    body = text[start:end]
    statements = body.split(";")

    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, index)

    # the input of each buffer and inverter, by the net that it drives, and whether it inverts
    buffer_input = {}
    for name, (cell, pins, _) in instances.items():
        if set(pins) == {"A", "Y"} and (BUFFER.match(cell) or INVERTER.match(cell)):
            buffer_input[pins["Y"]] = (pins["A"], bool(INVERTER.match(cell)))

    def root(net):
        inverted = False
        seen = 0
        while net in buffer_input:
            net, inverts = buffer_input[net]
            inverted ^= inverts
            seen += 1
            if seen > 1000:
                sys.exit(f"FAIL merge: buffer loop at {net}")
        return f"{net.strip()} ({'inverted' if inverted else 'true'})"

    gates = {name: value for name, value in instances.items() if value[0].startswith(args.gate_cell)}
    copies = {}
    for name in gates:
        match = re.match(r"^(.*)_(\d+)$", name)
        if match and match.group(1) in gates:
            copies[name] = match.group(1)

    renames = {}
    problems = []
    for copy, original in sorted(copies.items()):
        copy_cell, copy_pins, _ = gates[copy]
        original_cell, original_pins, _ = gates[original]
        if set(copy_pins) != set(original_pins):
            problems.append(f"{copy}: pins {sorted(copy_pins)} against {sorted(original_pins)} of {original}")
            continue
        inputs = [pin for pin in copy_pins if pin != "GCLK"]
        if "GCLK" not in copy_pins or sorted(inputs) != ["CLK", "ENA", "SE"]:
            problems.append(f"{copy}: pins {sorted(copy_pins)} are not CLK, ENA, SE and GCLK")
            continue
        for pin in inputs:
            a, b = root(copy_pins[pin]), root(original_pins[pin])
            if a != b:
                problems.append(f"{copy}/{pin} comes from {a}, {original}/{pin} from {b}")
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]
    if problems:
        for problem in problems:
            print(f"FAIL merge: {problem}")
        sys.exit(1)

    drop = {gates[copy][2] for copy in copies}
    out = []
    for index, statement in enumerate(statements):
        if index in drop:
            continue
        if renames and INSTANCE.match(statement):
            def swap(match):
                net = clean(match.group(2))
                if net in renames:
                    target = renames[net]
                    return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
                return match.group(0)
            statement = CONNECTION.sub(swap, statement)
        out.append(statement)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + ";".join(out) + text[end:])
    originals = sorted(set(copies.values()))
    print(f"merge: {len(copies)} copies of {len(originals)} clock gates folded into their originals "
          f"({len(gates)} gates before, {len(gates) - len(copies)} after); every copy's CLK, ENA and SE "
          f"trace through buffers and inverters to the original's nets, with the same parity")


if __name__ == "__main__":
    main()
