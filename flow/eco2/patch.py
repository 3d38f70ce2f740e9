#!/usr/bin/env python3
"""Finds what a functional change needs on a finished layout.

Both netlists are simulated on the same random register states, macro outputs and input ports.
A register whose next state differs between the base and the patched netlist is changed, one
that only the patched netlist has is new. Each new register gets a spare flip-flop, and each
group of changed registers gets one base net whose loads move to a new function. Every new
function is written as a small module over base nets, for synthesis onto the spares' masters.
"""
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

import numpy

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths):
    """Output functions of the combinational cells, and the names of the sequential ones."""
    functions = {}
    sequential = set()
    for path in paths:
        cell = pin = direction = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                sequential.add(cell)
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and pin and direction == "output":
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential


def compile_function(text, mask):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda mask: lambda {', '.join(names)}: ({expression}) & mask")(mask)


ESCAPED = set()


def plain(name):
    """A netlist name without its escape. The database escapes brackets only in names that the
    netlist escaped, since a bus bit and an escaped name can spell alike, so those are kept."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
        ESCAPED.add(name)
    return name


def db_name(name):
    if name in ESCAPED:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    return "{" + text + "}"


def read_netlist(path):
    """Ports, cells (master, pins) and assignments of a flat netlist."""
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs, cells, assigns = [], [], {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (inputs if kind == "input" else outputs).extend(bits)
            continue
        if re.match(r"(wire|module|endmodule)\b", statement):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise SystemExit(f"FAIL netlist: {path}: unread statement {statement[:80]!r}")
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", value + " ")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif value:
                pins[pin] = plain(value)
        cells[plain(name)] = (master, pins)
    return inputs, outputs, cells, assigns


class Design:
    def __init__(self, path, functions, sequential, macros, width):
        self.inputs, self.outputs, self.cells, assigns = read_netlist(path)
        self.mask = (1 << width) - 1
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = dict(assigns)
        for name, (master, pins) in self.cells.items():
            kind = self.kind(master, sequential, macros)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (kind == "macro" and pin.startswith(("rd_out", "dout", "rdata"))):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = sequential
        self.macros = macros

    def kind(self, master, sequential=None, macros=None):
        sequential = self.sequential if sequential is None else sequential
        macros = self.macros if macros is None else macros
        if master in macros:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master in sequential:
            return "flop"
        return "logic"

    def simulate(self, states, port_values):
        values = {"1'b0": 0, "1'b1": self.mask}
        values.update(port_values)
        self.values = values
        self.states = states
        for net in list(self.driver) + [target for target, _ in self.alias.items()]:
            self.value(net)
        return values

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                raise SystemExit(f"FAIL simulation: nothing drives {current}")
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            kind = self.kind(master)
            if kind == "flop":
                state = self.states[cell]
                values[current] = (~state & self.mask) if pin == "QN" else state
                stack.pop()
                continue
            if kind == "macro":
                values[current] = self.states[f"{cell}/{pin}"]
                stack.pop()
                continue
            if kind == "gate":
                # a gated clock feeds only clock pins, whose values the next states do not read
                values[current] = 0
                stack.pop()
                continue
            if master.startswith(("TIELO",)):
                values[current] = 0
                stack.pop()
                continue
            if master.startswith(("TIEHI",)):
                values[current] = self.mask
                stack.pop()
                continue
            names, function = self.functions[master][pin]
            missing = [pins[name] for name in names if pins.get(name) not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*[values[pins[name]] for name in names])
            stack.pop()
        return values[net]

    def clock_gate(self, cell):
        """The clock gate above a register, through the tree's buffers and inverters, or None."""
        net = self.cells[cell][1].get("CLK")
        while net is not None and net in self.driver:
            source, pin = self.driver[net]
            master, pins = self.cells[source]
            if master.startswith("ICG"):
                return source
            inputs = [value for name, value in pins.items() if name not in OUTPUT_PINS]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def next_state(self, cell, value=None):
        """The register's value after the edge: D or SI by its scan enable, held where its gate is closed."""
        value = value or self.value
        pins = self.cells[cell][1]
        data = value(pins["D"])
        if "SE" in pins:
            enable = value(pins["SE"])
            data = (enable & value(pins["SI"])) | (~enable & data)
        gate = self.clock_gate(cell)
        if gate is not None:
            gate_pins = self.cells[gate][1]
            open_ = value(gate_pins["ENA"]) | value(gate_pins.get("SE", "1'b0"))
            data = (open_ & data) | (~open_ & self.states[cell])
        return data & self.mask

    def affected(self, net, limit=4000):
        """Nets in the logic behind a net, up to registers, gates and macros, or None past the limit."""
        found, queue = set(), deque([net])
        sources = defaultdict(list)
        for target, source in self.alias.items():
            sources[source].append(target)
        while queue:
            current = queue.popleft()
            if current in found:
                continue
            found.add(current)
            if len(found) > limit:
                return None
            queue.extend(sources.get(current, []))
            for cell, pin in self.loads.get(current, []):
                master, pins = self.cells[cell]
                if self.kind(master) == "logic":
                    queue.extend(value for name, value in pins.items() if name in OUTPUT_PINS)
        return found

    def value_with(self, overrides, affected):
        """A value function with some nets held, the logic behind them evaluated again."""
        overlay = dict(overrides)

        def value(net):
            if net in overlay:
                return overlay[net]
            if net not in affected:
                return self.values[net]
            if net in self.alias:
                overlay[net] = value(self.alias[net])
                return overlay[net]
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            names, function = self.functions[master][pin]
            overlay[net] = function(*[value(pins[name]) for name in names])
            return overlay[net]
        return value

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if self.kind(master) == "flop"]


def random_word(width, generator):
    """Random bits, a quarter of them biased towards 0 and a quarter towards 1, so rare decodes occur."""
    quarter = width // 4
    fair = generator.getrandbits(width - 2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return fair | (low << (width - 2 * quarter)) | (high << (width - quarter))


def bits_of(value, width, cache={}):
    key = (value, width)
    if key not in cache:
        cache[key] = numpy.unpackbits(numpy.frombuffer(value.to_bytes(width // 8, "little"), dtype=numpy.uint8),
                                      bitorder="little")
    return cache[key]


def row_keys(support, width):
    keys = numpy.zeros(width, dtype=numpy.int64)
    for position, value in enumerate(support):
        keys |= bits_of(value, width).astype(numpy.int64) << position
    return keys


def depends_only_on(target, care, support, width):
    """True where the target, on the care patterns, is a function of the support alone."""
    chosen = bits_of(care, width).astype(bool)
    keys = row_keys(support, width)[chosen]
    values = bits_of(target, width)[chosen].astype(numpy.int64)
    return len(numpy.unique(keys)) == len(numpy.unique(keys * 2 + values))


def truth_table(target, care, support, width):
    chosen = bits_of(care, width).astype(bool)
    keys = row_keys(support, width)[chosen]
    values = bits_of(target, width)[chosen]
    return set(keys[values == 1].tolist()), set(keys.tolist())


def minimize(ones, seen, count):
    """Sum of products over count inputs: rows never seen are free. Quine-McCluskey, then a greedy cover."""
    if not ones:
        return []
    free = set(range(1 << count)) - seen
    terms = {(row, 0) for row in ones | free}
    primes = set()
    while terms:
        merged, used = set(), set()
        by_mask = defaultdict(list)
        for value, mask in terms:
            by_mask[mask].append(value)
        for mask, values in by_mask.items():
            present = set(values)
            for value in values:
                for bit in range(count):
                    if mask >> bit & 1 or value >> bit & 1:
                        continue
                    partner = value | (1 << bit)
                    if partner in present:
                        merged.add((value, mask | (1 << bit)))
                        used.add((value, mask))
                        used.add((partner, mask))
        primes |= terms - used
        terms = merged

    def covers(term, row):
        value, mask = term
        return (row & ~mask) == value

    left = set(ones)
    chosen = []
    while left:
        best = max(primes, key=lambda term: (len([row for row in left if covers(term, row)]), bin(term[1]).count("1")))
        chosen.append(best)
        left = {row for row in left if not covers(best, row)}
    return chosen


def expression(terms, names, count):
    if not terms:
        return "1'b0"
    products = []
    for value, mask in terms:
        literals = [(names[bit] if value >> bit & 1 else f"~{names[bit]}") for bit in range(count) if not mask >> bit & 1]
        products.append(" & ".join(literals) if literals else "1'b1")
    return " | ".join(f"({product})" for product in products)


def smt_function(text):
    """A Liberty function as an SMT-LIB term over its pin names, each written as {PIN}."""
    if text.strip() in ("0", "1"):
        return "true" if text.strip() == "1" else "false"
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        return "{" + token + "}"

    def both():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = either()
    if position != len(tokens):
        raise SystemExit(f"FAIL liberty: unread function {text!r}")
    return term


class Solver:
    """One SMT solver process, asked one question at a time, with each net defined once a copy."""

    def __init__(self, command, timeout):
        self.process = subprocess.Popen([command, "-smt2", "-in", f"-t:{timeout * 1000}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.declared = set()
        self.queries = 0
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def variable(self, name):
        if name not in self.declared:
            self.declared.add(name)
            self.send(f"(declare-const {name} Bool)")
        return name

    def define(self, name, term):
        if name not in self.declared:
            self.declared.add(name)
            self.send(f"(define-fun {name} () Bool {term})")
        return name

    def satisfiable(self, *terms):
        self.queries += 1
        self.send("(push 1)")
        for term in terms:
            self.send(f"(assert {term})")
        self.send("(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"FAIL solver: answer {answer!r} after {self.queries} questions")
        return answer == "sat"


class Terms:
    """SMT terms of a design's nets in one copy (x or y), with some nets replaced by terms."""
    count = 0

    def __init__(self, design, solver, copy, functions, constants, override=None):
        Terms.count += 1
        self.design, self.solver, self.copy = design, solver, copy
        self.functions, self.constants = functions, constants
        self.override = override or {}
        self.tag = f"{design.tag}{Terms.count}" if override else design.tag
        self.names = {}

    def shared(self, kind, name):
        key = re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}", name)
        return self.solver.variable(f"{self.copy}_{kind}_{key}")

    def net(self, net):
        if net in self.override:
            return self.override[net]
        if net in self.names:
            return self.names[net]
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names or current in self.override:
                stack.pop()
                continue
            term, waiting = self.build(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.names[current] = self.solver.define(f"{self.copy}_{self.tag}_{len(self.names)}", term)
            stack.pop()
        return self.names[net]

    def build(self, net):
        design = self.design
        if net == "1'b0":
            return "false", []
        if net == "1'b1":
            return "true", []
        if net in self.constants:
            return ("true" if self.constants[net] else "false"), []
        if net in design.alias:
            source = design.alias[net]
            return (self.known(source), []) if self.ready(source) else (None, [source])
        if net not in design.driver:
            return self.shared("p", net), []
        cell, pin = design.driver[net]
        master, pins = design.cells[cell]
        kind = design.kind(master)
        if kind == "flop":
            state = self.shared("s", cell)
            return (f"(not {state})" if pin == "QN" else state), []
        if kind == "macro":
            return self.shared("m", f"{cell}/{pin}"), []
        if kind == "gate":
            return "false", []
        if master.startswith("TIELO"):
            return "false", []
        if master.startswith("TIEHI"):
            return "true", []
        text = self.functions[master][pin]
        inputs = re.findall(r"\{(\w+)\}", text)
        waiting = [pins[name] for name in inputs if not self.ready(pins[name])]
        if waiting:
            return None, waiting
        return re.sub(r"\{(\w+)\}", lambda match: self.known(pins[match.group(1)]), text), []

    def ready(self, net):
        return net in self.names or net in self.override or net.startswith("1'b") or net in self.constants

    def known(self, net):
        if net in self.override:
            return self.override[net]
        if net in self.names:
            return self.names[net]
        return self.build(net)[0]

    def next_state(self, cell):
        pins = self.design.cells[cell][1]
        data = self.net(pins["D"])
        if "SE" in pins:
            data = f"(ite {self.net(pins['SE'])} {self.net(pins['SI'])} {data})"
        gate = self.design.clock_gate(cell)
        if gate is not None:
            gate_pins = self.design.cells[gate][1]
            scan_enable = self.net(gate_pins.get("SE", "1'b0"))
            open_ = f"(or {self.net(gate_pins['ENA'])} {scan_enable})"
            data = f"(ite {open_} {data} {self.shared('s', cell)})"
        return data


def write_gates(mapped, out):
    """The mapped patch as a Tcl list of gates: name, master and each pin's net, where a net is a
    patch input (leaf_N), a patch output or wire of the module, or a constant."""
    inputs, outputs, cells, assigns = read_netlist(mapped)
    if assigns:
        raise SystemExit(f"FAIL mapped: {mapped} joins nets by assignment ({assigns[:2]}), which no spare can make")
    with open(out, "w") as handle:
        handle.write(f"# generated by flow/eco2/patch.py from {mapped}\n")
        handle.write("set eco_gates {\n")
        for name, (master, pins) in sorted(cells.items()):
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        handle.write("}\n")
    print(f"patch: {len(cells)} gates in {mapped}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", help="the mapped patch, written out as gates.tcl in --out")
    parser.add_argument("--base", help="the base's finished netlist")
    parser.add_argument("--reference", help="the patched sources synthesized as the base was")
    parser.add_argument("--tech", help="tech.json of the technology set-up")
    parser.add_argument("--out", required=True, help="folder for patch.v and plan.json")
    parser.add_argument("--clock", action="append", default=[], help="PORT, a clock of the spare flip-flops")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--depth", type=int, default=8, help="levels of the base searched for the net to replace")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that takes -smt2 -in")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each question to the solver")
    args = parser.parse_args()
    if args.mapped:
        write_gates(args.mapped, f"{args.out}/gates.tcl")
        return 0

    tech = json.load(open(args.tech))
    functions, sequential = read_functions(tech["libs_slow"])
    macros = set(tech["macro_sizes"])
    mask = (1 << args.width) - 1
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {pin: compile_function(text, mask) for pin, text in pins.items()}

    base = Design(args.base, compiled, sequential, macros, args.width)
    reference = Design(args.reference, compiled, sequential, macros, args.width)

    # shared random states, macro outputs and ports
    generator = random.Random(args.seed)
    states = {}
    for design in (base, reference):
        for name, (master, pins) in design.cells.items():
            kind = design.kind(master)
            if kind == "flop" and name not in states:
                states[name] = random_word(args.width, generator)
            elif kind == "macro":
                for pin in pins:
                    if (name, pin) and design.driver.get(pins[pin]) == (name, pin):
                        states.setdefault(f"{name}/{pin}", random_word(args.width, generator))
    ports = {}
    constants = dict(entry.split("=") for entry in args.constant)
    for name in sorted(set(base.inputs) | set(reference.inputs)):
        ports[name] = mask if constants.get(name) == "1" else 0 if name in constants else random_word(args.width, generator)
    base.simulate(states, ports)
    reference.simulate(states, ports)

    # new and changed registers
    base_flops = set(base.flops())
    new, changed = [], []
    for name in sorted(reference.flops()):
        want = reference.next_state(name)
        if name not in base_flops:
            new.append(name)
        elif base.next_state(name) != want:
            changed.append(name)
    removed = sorted(name for name in base_flops - set(reference.flops()) if not name.startswith("spare_"))
    print(f"patch: {len(new)} new registers, {len(changed)} changed, {len(removed)} of the base missing in the patched netlist")
    for name in new:
        print(f"  new      {name}")
    for name in changed:
        print(f"  changed  {name}")
    if removed:
        raise SystemExit(f"FAIL registers: the patched netlist lacks {removed[:5]}")

    # base nets by their values, for the cut of the patched cones
    by_value = {}
    for net in sorted(base.values):
        value = base.values[net]
        if net.startswith("1'b") or value in (0, mask):
            continue
        driver = base.driver.get(net)
        if driver and driver[0].startswith("spare_"):
            continue
        by_value.setdefault(value, net)
    new_outputs = {}
    for name in new:
        states_value = states[name]
        new_outputs[(~states_value) & mask] = f"{name}/QN"

    def cut(nets):
        """Walks the patched netlist back from nets to base nets and new registers' outputs."""
        found, queue, seen, gates = [], deque(nets), set(), 0
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            value = reference.values.get(net)
            if value is None:
                value = reference.value(net)
            if value in by_value:
                found.append(by_value[value])
                continue
            if value in new_outputs:
                found.append(new_outputs[value])
                continue
            if ((~value) & mask) in by_value:
                found.append(by_value[(~value) & mask])
                continue
            if net in reference.inputs or net.startswith("1'b"):
                continue
            cell, pin = reference.driver[net]
            master, pins = reference.cells[cell]
            if reference.kind(master) != "logic":
                continue
            gates += 1
            if gates > 400:
                raise SystemExit(f"FAIL cut: the patched cone behind {nets[:2]} reaches no base net within 400 gates")
            queue.extend(value for name, value in pins.items() if name not in OUTPUT_PINS)
        return found

    def reference_cone_nets(name):
        pins = reference.cells[name][1]
        nets = [pins["D"]]
        gate = reference.clock_gate(name)
        if gate is not None:
            nets.append(reference.cells[gate][1]["ENA"])
        return nets

    def leaf_value(leaf):
        if leaf.endswith("/QN") and leaf[:-3] in states:
            return (~states[leaf[:-3]]) & mask
        return base.values[leaf]

    # exact questions, on both copies of each design
    solver = Solver(args.solver, args.timeout)
    smt_functions = {cell: {pin: smt_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}
    constant_values = {name: value == "1" for name, value in constants.items()}
    base.tag, reference.tag = "b", "r"
    copies = {copy: (Terms(base, solver, copy, smt_functions, constant_values),
                     Terms(reference, solver, copy, smt_functions, constant_values)) for copy in "xy"}

    def leaf_term(leaf, copy):
        if leaf.endswith("/QN") and leaf[:-3] in new:
            return f"(not {copies[copy][0].shared('s', leaf[:-3])})"
        return copies[copy][0].net(leaf)

    def exactly_depends(target, care, support):
        """No two states agree on the support, both cared for, with different targets."""
        same = [f"(= {leaf_term(leaf, 'x')} {leaf_term(leaf, 'y')})" for leaf in support]
        return not solver.satisfiable(care["x"], care["y"], *same, f"(not (= {target['x']} {target['y']}))")

    def choose_support(target, care, pool, keep_first, exact):
        """Drops pool nets, the last first, while the target stays a function of the rest. A net is
        dropped only where the random states and then the solver agree."""
        support = list(dict.fromkeys(pool))
        values = [leaf_value(leaf) for leaf in support]
        if not depends_only_on(target, care, values, args.width):
            return None
        if exact and not exactly_depends(exact[0], exact[1], support):
            return None
        order = [leaf for leaf in reversed(support) if leaf not in keep_first] + [leaf for leaf in keep_first if leaf in support]
        for leaf in order:
            if len(support) == 1:
                break
            trial = [entry for entry in support if entry != leaf]
            if not depends_only_on(target, care, [leaf_value(entry) for entry in trial], args.width):
                continue
            if exact and not exactly_depends(exact[0], exact[1], trial):
                continue
            support = trial
        return support

    def exact_table(target, care, support):
        """Rows of the support at which the target is 1, and the rows that some state reaches."""
        ones, seen = set(), set()
        terms = [leaf_term(leaf, "x") for leaf in support]
        for row in range(1 << len(support)):
            literals = [term if row >> bit & 1 else f"(not {term})" for bit, term in enumerate(terms)]
            high = solver.satisfiable(care["x"], *literals, target["x"])
            low = solver.satisfiable(care["x"], *literals, f"(not {target['x']})")
            if high and low:
                raise SystemExit(f"FAIL table: row {row} of {support} takes both values")
            if high or low:
                seen.add(row)
            if high:
                ones.add(row)
        return ones, seen

    functions_out = []

    # new registers: the whole next state from base nets and the new registers
    for name in new:
        pool = cut(reference_cone_nets(name)) + [f"{name}/QN"]
        exact = ({copy: copies[copy][1].next_state(name) for copy in "xy"}, {"x": "true", "y": "true"})
        support = choose_support(reference.next_state(name), mask, pool, [], exact)
        if support is None or len(support) > 10:
            raise SystemExit(f"FAIL support: {name} needs {len(pool)} nets and no smaller set of ten or fewer")
        functions_out.append({"kind": "register", "register": name, "target": reference.next_state(name),
                              "care": mask, "support": support, "exact": exact})

    # changed registers: one base net each group, whose loads take the new function
    targets = set(changed)
    cone_of = {}
    for name in changed:
        pins = base.cells[name][1]
        seeds = [pins["D"]]
        gate = base.clock_gate(name)
        if gate is not None:
            seeds.append(base.cells[gate][1]["ENA"])
        depth = {net: 0 for net in seeds}
        queue = deque(seeds)
        while queue:
            net = queue.popleft()
            cone_of.setdefault(net, set()).add(name)
            if depth[net] >= args.depth or net not in base.driver:
                continue
            cell, pin = base.driver[net]
            master, cell_pins = base.cells[cell]
            if base.kind(master) != "logic":
                continue
            for input_pin, value in cell_pins.items():
                if input_pin not in OUTPUT_PINS and value not in depth:
                    depth[value] = depth[net] + 1
                    queue.append(value)

    def fanout_registers(net):
        found, queue, seen = set(), deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > 4000:
                return None
            for cell, pin in base.loads.get(current, []):
                master, pins = base.cells[cell]
                kind = base.kind(master)
                if kind in ("flop",):
                    found.add(cell)
                elif kind == "gate":
                    for registers in gated_registers.get(cell, []):
                        found.add(registers)
                elif kind == "logic":
                    queue.extend(value for name, value in pins.items() if name in OUTPUT_PINS)
                else:
                    found.add(cell)
            for target, source in base.alias.items():
                if source == current:
                    queue.append(target)
            if current in base.outputs:
                found.add(f"port {current}")
        return found

    gated_registers = defaultdict(list)
    for name in base_flops:
        gate = base.clock_gate(name)
        if gate is not None:
            gated_registers[gate].append(name)

    def forced(net, value, affected):
        """Next states of the targets with one base net held at a value."""
        value_function = base.value_with({net: value}, affected)
        return {name: base.next_state(name, value_function) for name in targets}

    def exact_rectify(net, covered):
        """The care and required value of a replacement of net, for both copies, or None where it
        cannot serve every covered register."""
        care, required = {}, {}
        for copy in "xy":
            low = Terms(base, solver, copy, smt_functions, constant_values, {net: "false"})
            high = Terms(base, solver, copy, smt_functions, constant_values, {net: "true"})
            entries = []
            for name in sorted(covered):
                low_term, high_term = low.next_state(name), high.next_state(name)
                want = copies[copy][1].next_state(name)
                entries.append((low_term, high_term, want))
            if copy == "x":
                stuck = [f"(and (= {low_term} {high_term}) (not (= {low_term} {want})))" for low_term, high_term, want in entries]
                if solver.satisfiable(f"(or {' '.join(stuck)})"):
                    return None
            cares = [solver.define(f"{copy}_care_{Terms.count}_{index}", f"(xor {low_term} {high_term})")
                     for index, (low_term, high_term, want) in enumerate(entries)]
            wants = [solver.define(f"{copy}_want_{Terms.count}_{index}", f"(= {want} {high_term})")
                     for index, (low_term, high_term, want) in enumerate(entries)]
            chain = "false"
            for care_term, want_term in reversed(list(zip(cares, wants))):
                chain = f"(ite {care_term} {want_term} {chain})"
            required[copy] = solver.define(f"{copy}_required_{Terms.count}", chain)
            care[copy] = solver.define(f"{copy}_cared_{Terms.count}", f"(or {' '.join(cares)})")
            if copy == "x":
                clashes = [f"(and {care_term} (not (= {want_term} {required['x']})))" for care_term, want_term in zip(cares, wants)]
                if solver.satisfiable(f"(or {' '.join(clashes)})"):
                    return None
        return required, care

    pending = set(changed)
    candidates = sorted(cone_of, key=lambda net: (-len(cone_of[net]), net))
    while pending:
        found = []
        for net in candidates:
            covered = cone_of[net] & pending
            if not covered or (found and len(covered) < max(entry[0][0] for entry in found)):
                continue
            registers = fanout_registers(net)
            if registers is None or not registers <= targets:
                continue
            affected = base.affected(net)
            if affected is None:
                continue
            low, high = forced(net, 0, affected), forced(net, mask, affected)
            care = 0
            required = 0
            feasible = True
            for name in covered:
                want = reference.next_state(name)
                differs = low[name] ^ high[name]
                if (~differs & (low[name] ^ want)) & mask:
                    feasible = False
                    break
                wanted_here = differs & ~(high[name] ^ want) & mask
                if (care & differs) and ((required ^ wanted_here) & care & differs):
                    feasible = False
                    break
                care |= differs
                required = (required & ~differs) | wanted_here
            if not feasible:
                continue
            pool = [net]
            for name in sorted(covered):
                pool += cut(reference_cone_nets(name))
            cell, _ = base.driver.get(net, (None, None))
            if cell and base.kind(base.cells[cell][0]) == "logic":
                pool += [value for pin, value in base.cells[cell][1].items() if pin not in OUTPUT_PINS]
            support = choose_support(required, care, pool, [net], None)
            if support is None:
                continue
            found.append(((len(covered), -len(support)), covered, net, required, care, pool))
        chosen = None
        for score, covered, net, required, care, pool in sorted(found, key=lambda entry: entry[0], reverse=True):
            exact = exact_rectify(net, covered)
            if exact is None:
                print(f"patch: {net} fails the solver's check for {len(covered)} registers")
                continue
            support = choose_support(required, care, pool, [net], (exact[0], exact[1]))
            if support is None or len(support) > 10:
                print(f"patch: {net} has no support of ten or fewer nets by the solver")
                continue
            chosen = (score, covered, net, required, care, support, exact)
            break
        if chosen is None:
            raise SystemExit(f"FAIL rectify: no base net within {args.depth} levels serves {sorted(pending)[:4]}")
        _, covered, net, required, care, support, exact = chosen
        functions_out.append({"kind": "net", "net": net, "registers": sorted(covered), "target": required,
                              "care": care, "support": support, "exact": exact})
        pending -= covered

    # one module over base nets for synthesis onto the spares' masters
    inputs = {}
    lines = []
    outputs = []
    for index, entry in enumerate(functions_out):
        names = []
        for leaf in entry["support"]:
            if leaf not in inputs:
                inputs[leaf] = f"leaf_{len(inputs)}"
            names.append(inputs[leaf])
        ones, seen = exact_table(entry["exact"][0], entry["exact"][1], entry["support"])
        sampled_ones, sampled = truth_table(entry["target"], entry["care"], [leaf_value(leaf) for leaf in entry["support"]], args.width)
        if not sampled_ones <= ones or not sampled <= seen:
            raise SystemExit(f"FAIL table: the random states and the solver disagree on {entry['output']}")
        terms = minimize(ones, seen, len(names))
        output = f"patch_{index}"
        outputs.append(output)
        entry["output"] = output
        entry["rows_seen"] = len(seen)
        entry["expression"] = expression(terms, names, len(names))
        lines.append(f"  assign {output} = {entry['expression']};")
    with open(f"{args.out}/patch.v", "w") as handle:
        handle.write("// generated by flow/eco2/patch.py\n")
        ports_list = ", ".join(list(inputs.values()) + outputs)
        handle.write(f"module eco_patch ({ports_list});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    plan = {"inputs": {port: leaf for leaf, port in inputs.items()},
            "functions": [{key: value for key, value in entry.items() if key not in ("target", "care", "exact")}
                          for entry in functions_out]}
    for entry in plan["functions"]:
        if entry["kind"] == "register":
            entry["clock"] = clock_root(reference, entry["register"])
            if entry["clock"] not in args.clock:
                raise SystemExit(f"FAIL clocks: {entry['register']} clocks from {entry['clock']}, no clock of the spares")
    json.dump(plan, open(f"{args.out}/plan.json", "w"), indent=1)

    # the same for the edit stage, names as the database spells them
    with open(f"{args.out}/plan.tcl", "w") as handle:
        handle.write("# generated by flow/eco2/patch.py\n")
        handle.write("set eco_inputs {\n")
        for port, leaf in plan["inputs"].items():
            if leaf.endswith("/QN") and leaf[:-3] in states and leaf[:-3] in new:
                handle.write(f"    {port} {{register {tcl_word(leaf[:-3])}}}\n")
            else:
                handle.write(f"    {port} {{net {tcl_word(db_name(leaf))}}}\n")
        handle.write("}\nset eco_functions {\n")
        for entry in plan["functions"]:
            if entry["kind"] == "register":
                handle.write(f"    {{register {tcl_word(entry['register'])} {entry['clock']} {entry['output']}}}\n")
            else:
                handle.write(f"    {{net {tcl_word(db_name(entry['net']))} {len(entry['registers'])} {entry['output']}}}\n")
        handle.write("}\n")
    for entry in plan["functions"]:
        where = entry.get("register") or f"net {entry['net']} for {len(entry['registers'])} registers"
        print(f"patch: {entry['output']} {where}: {len(entry['support'])} inputs, {entry['rows_seen']} rows seen, "
              f"{entry['expression']}")


def clock_root(design, cell):
    net = design.cells[cell][1]["CLK"]
    while net in design.driver:
        source, pin = design.driver[net]
        inputs = [value for name, value in design.cells[source][1].items() if name not in OUTPUT_PINS]
        if design.cells[source][0].startswith("ICG"):
            inputs = [design.cells[source][1]["CLK"]]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return design.alias.get(net, net)


if __name__ == "__main__":
    sys.exit(main())
