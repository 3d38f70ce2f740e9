#!/usr/bin/env python3
"""Folds the copies of a clock gate back into the gate in a copy of a netlist.

usage: merge_gate_copies.py NETLIST_IN NETLIST_OUT --liberty FILE... [--gate-cell PATTERN] [--solver z3]

The placement of the speed grade splits each clock gate of more than flow(gate_registers)
registers into copies named NAME_k beside their registers. A copy starts on the original's clock,
enable and test enable nets; later repair may buffer, invert twice, or rebuild the logic in front of
either (a remapped AND or OR of the same signals). This script proves for each copy, from the
netlist and the cells' Liberty functions, that each of its inputs CLK, ENA and SE computes the same
function as the original's: where the two nets differ, it writes both cones, back through
combinational cells to the nets where they start (ports and the outputs of registers, macros and
other cells without a function), as SMT-LIB definitions, and asks the solver whether any value of
the start nets makes them differ. Only when every answer is 'unsat' does it remove the copies and
join each copy's gated-clock net to the original's output, so the netlist holds one gate for each
of synthesis's. A 'sat', a solver that fails or times out, a cell without a readable function, or
a gate without an original stops the script with FAIL, and nothing is written. A netlist without
copies is written unchanged."""
import argparse
import gzip
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
DECLARATIONS = ("input", "output", "wire", "inout", "assign", "module", "endmodule")


def fail(text):
    print(f"FAIL merge: {text}")
    sys.exit(1)


def read_liberty(paths):
    """For each cell: its output pins with their function (None for a pin without one), its input
    pins, and whether it holds state (ff, latch, statetable or clock gating)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            stateful = bool(re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M))
            outputs, inputs = {}, []
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                chunk = body[pin.end():]
                nxt = re.search(r"^\s*pin\s*\(", chunk, re.M)
                chunk = chunk[:nxt.start()] if nxt else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", chunk)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", chunk, re.M)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells.setdefault(name, (outputs, inputs, stateful))
    return cells


def parse_function(text, inputs):
    """A Liberty function as an SMT-LIB Boolean term over the input pins, with {PIN} placeholders:
    ! and a trailing ' negate, ^ is exclusive or, * & or juxtaposition is and, + | is or, 0 and 1
    are constants. Returns None for anything else."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        return None
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise ValueError
        if token == "!":
            take()
            return f"(not {primary()})"
        if token == "(":
            take()
            term = disjunction()
            if take() != ")":
                raise ValueError
        elif token in ("0", "1"):
            take()
            term = "false" if token == "0" else "true"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in inputs:
                raise ValueError
            take()
            term = "{" + token + "}"
        else:
            raise ValueError
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def exclusive():
        term = primary()
        while peek() == "^":
            take()
            term = f"(xor {term} {primary()})"
        return term

    def conjunction():
        term = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.fullmatch(r"[A-Za-z_]\w*|[01]", peek()))):
            if peek() in ("*", "&"):
                take()
            term = f"(and {term} {exclusive()})"
        return term

    def disjunction():
        term = conjunction()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {conjunction()})"
        return term

    try:
        term = disjunction()
    except (ValueError, IndexError):
        return None
    return term if position[0] == len(tokens) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gate-cell", default="ICG", help="start of the clock gate's cell name")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that takes -smt2 -in")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the solver")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    statements = text[start:end].split(";")

    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in DECLARATIONS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2).strip()] = (match.group(1), pins, index)

    gates = {name: value for name, value in instances.items() if value[0].startswith(args.gate_cell)}
    copies = {}
    for name in gates:
        match = re.match(r"^(.*)_(\d+)$", name)
        if match and match.group(1) in gates:
            copies[name] = match.group(1)
    if not copies:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"merge: no clock-gate copies among {len(gates)} gates; the netlist is unchanged")
        return

    library = read_liberty(args.liberty)
    # the driver of each net: (instance, output pin)
    driver = {}
    for name, (cell, pins, _) in instances.items():
        outputs = library.get(cell, ({}, [], True))[0]
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (name, pin)
    terms = {}

    def function_of(net):
        """The SMT term and input nets of the combinational cell that drives a net, or None where
        the net starts a cone (a port, or a register's, macro's or clock gate's output)."""
        source = driver.get(net)
        if source is None:
            return None
        name, pin = source
        cell, pins, _ = instances[name]
        outputs, inputs, stateful = library[cell]
        function = outputs.get(pin)
        if stateful or function is None:
            return None
        key = (cell, pin)
        if key not in terms:
            terms[key] = parse_function(function, inputs)
            if terms[key] is None:
                fail(f"cell {cell} pin {pin}: function '{function}' is not read")
        for p in inputs:
            if pins.get(p) is None:
                fail(f"{name}/{p} is unconnected")
        return key, {p: pins[p] for p in inputs}

    symbols = {}

    def symbol(net):
        if net not in symbols:
            symbols[net] = f"n{len(symbols)}"
        return symbols[net]

    definitions = []
    defined = set()
    starts = set()

    def define(net):
        """Declares every net of the cone in front of a net, inputs before the nets they drive."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            found = function_of(current)
            if found is None:
                definitions.append(f"(declare-const {symbol(current)} Bool)")
                starts.add(current)
                defined.add(current)
                stack.pop()
                continue
            key, inputs = found
            missing = [n for n in inputs.values() if n not in defined]
            if missing:
                stack.extend(missing)
                continue
            term = terms[key]
            for pin_name, input_net in inputs.items():
                term = term.replace("{" + pin_name + "}", symbol(input_net))
            definitions.append(f"(define-fun {symbol(current)} () Bool {term})")
            defined.add(current)
            stack.pop()
            if len(defined) > 200000:
                fail("the cones hold more than 200,000 nets")

    renames = {}
    problems = []
    pairs = []
    for copy, original in sorted(copies.items()):
        copy_pins, original_pins = gates[copy][1], gates[original][1]
        if gates[copy][0] != gates[original][0] or set(copy_pins) != set(original_pins) \
                or sorted(copy_pins) != ["CLK", "ENA", "GCLK", "SE"]:
            problems.append(f"{copy}: cell or pins differ from {original}, or are not CLK, ENA, SE and GCLK")
            continue
        for pin in ("CLK", "ENA", "SE"):
            a, b = copy_pins[pin], original_pins[pin]
            if a != b:
                define(a)
                define(b)
                pairs.append((f"{copy}/{pin} ({a}) against {original}/{pin} ({b})", a, b))
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]

    # one miter a pair: unsat proves that no value of the cones' start nets (ports and the outputs
    # of registers and macros) makes the two inputs differ
    verdicts = []
    if pairs:
        script = ["(set-logic QF_UF)"] + definitions
        for _, a, b in pairs:
            script += ["(push 1)", f"(assert (not (= {symbol(a)} {symbol(b)})))", "(check-sat)", "(pop 1)"]
        try:
            result = subprocess.run([args.solver, "-smt2", "-in", f"-T:{args.timeout}"], input="\n".join(script) + "\n",
                                    capture_output=True, text=True, timeout=args.timeout + 60)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the solver {args.solver} did not run to its end: {error}")
        verdicts = result.stdout.split()
        if result.returncode != 0 or len(verdicts) != len(pairs) or any(v not in ("sat", "unsat") for v in verdicts):
            fail(f"the solver {args.solver} gave {len(verdicts)} verdicts for {len(pairs)} pairs "
                 f"(exit {result.returncode}): {(result.stdout + result.stderr).strip()[:300]}")
    for (label, _, _), verdict in zip(pairs, verdicts):
        if verdict != "unsat":
            problems.append(f"{label}: the two differ for some value of the {len(starts)} start nets")
    if problems:
        for problem in problems:
            print(f"FAIL merge: {problem}")
        sys.exit(1)

    drop = {gates[copy][2] for copy in copies}
    out = []
    for index, statement in enumerate(statements):
        if index in drop:
            continue
        if INSTANCE.match(statement):
            def swap(match):
                net = match.group(2).strip()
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
          f"({len(gates)} gates before, {len(gates) - len(copies)} after); each copy's CLK, ENA and SE "
          f"are the original's nets or proved to compute the same function by {len(pairs)} miters "
          f"over {len(starts)} start nets ({len(defined)} nets in the cones)")


if __name__ == "__main__":
    main()
