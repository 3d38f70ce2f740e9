#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import hashlib
import json
import os
import re
import sys
from collections import Counter

# model against block, in ps; the model's figure is read off its tables at the undriven pin
TOLERANCE_PS = 1.0

PORT_GROUPS = [
    ("coef_* inputs", "input", "coef_*"),
    ("s_axil_* inputs", "input", "s_axil_*"),
    ("res_* outputs", "output", "res_*"),
    ("coef_ready", "output", "coef_ready"),
    ("s_axil_* outputs", "output", "s_axil_*"),
]
ARCS = {"input": ("setup", "hold"), "output": ("late", "early")}
CLOCKS = ("clk", "cfg_clk")
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(0)
        if not (token.isspace() or token == "\\\n" or token.startswith("/*")):
            tokens.append((token, position))
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = open(path).read()
    tokens = liberty_tokens(path, text)
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][1]
        raise Unreadable(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("file ends early")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail(f"{expected!r} expected, {token!r} found")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while tokens[index][0] != ")":
            values.append(unquote(take()))
            if tokens[index][0] == ",":
                take(",")
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[index][0] != "}":
            name = take()
            if tokens[index][0] == ":":
                take(":")
                words = []
                while tokens[index][0] != ";":
                    words.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(words)
            elif tokens[index][0] == "(":
                values = arguments()
                if tokens[index][0] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                fail(f"unexpected {tokens[index][0]!r} after {name!r}")
        take("}")

    name = take()
    if name != "library":
        fail("no library group")
    library = Group(name, arguments())
    body(library)
    if index != len(tokens):
        fail("text after the library group")
    return library


def numbers(values, where):
    try:
        return [float(word) for value in values for word in value.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{where}: a table holds a word that is no number")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables, indices = [], []
        if template is not None:
            variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
            indices = [numbers(template.complex[f"index_{n}"][0], where) for n in (1, 2) if f"index_{n}" in template.complex]
        elif group.args and group.args[0] != "scalar":
            raise Unreadable(f"{where}: no template {group.args[0]}")
        for n in (1, 2):
            if f"index_{n}" in group.complex:
                indices[n - 1:n] = [numbers(group.complex[f"index_{n}"][0], where)]
        rows = [numbers([row], where) for row in group.complex.get("values", [[]])[0]]
        if not rows or len(variables) != len(indices):
            raise Unreadable(f"{where}: table without values or indices")
        if len(indices) == 1 and len(rows) == 1:
            rows = [[value] for value in rows[0]]
        expected = [len(index) for index in indices] + [1] * (2 - len(indices))
        if len(rows) != expected[0] or any(len(row) != expected[1] for row in rows):
            raise Unreadable(f"{where}: table size differs from its indices")
        self.variables, self.indices, self.rows = variables, indices, rows

    def at(self, point):
        # bilinear, as a timer reads it, extrapolated past the last index
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise Unreadable(f"no value given for {variable}")
            value = point[variable]
            if len(index) == 1:
                coordinates.append((0, 0, 0.0))
                continue
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            coordinates.append((upper - 1, upper, fraction))
        while len(coordinates) < 2:
            coordinates.append((0, 0, 0.0))
        (row_low, row_high, row_fraction), (column_low, column_high, column_fraction) = coordinates
        low = self.rows[row_low][column_low] * (1 - column_fraction) + self.rows[row_low][column_high] * column_fraction
        high = self.rows[row_high][column_low] * (1 - column_fraction) + self.rows[row_high][column_high] * column_fraction
        return low * (1 - row_fraction) + high * row_fraction


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def model_arcs(library, path, load):
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: units other than ps and fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    arcs = {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        # undriven ports and clock pins; an output's load adds the block's own wire, which the model puts on the pin
        try:
            wire = float(pin.attributes.get("capacitance", 0)) if pin.attributes.get("direction") == "output" else 0.0
        except ValueError:
            raise Unreadable(f"{path}: {name} has an unparsed capacitance")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + wire}
        for timing in pin.find("timing"):
            where = f"{path}: {name}"
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", name)
            tables = {group.kind: Table(group, templates, where) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                value = max(tables[edge].at(point) for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                arcs[(name, kind.split("_")[0], clock)] = value
            elif kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                delays = [tables[edge].at(point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                arcs[(name, "early" if early else "late", clock)] = min(delays) if early else max(delays)
            elif kind == "combinational":
                early = "sdf_cond" in timing.attributes
                delays = [tables[edge].at(point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                arcs[(name, "through_early" if early else "through_late", clock)] = min(delays) if early else max(delays)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                value = tables["cell_rise"].at(point)
                arcs[(name, "insertion_" + kind.split("_")[0], name)] = value
            elif kind not in ("min_pulse_width", "minimum_period"):
                raise Unreadable(f"{where}: timing type {kind} is not read")
    return arcs


# block timing from the timer's reports

def json_documents(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    documents, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return documents
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")
        documents.append(document)


def block_arcs(path, directions):
    arcs = {}
    documents = json_documents(path)
    if not documents:
        raise Unreadable(f"{path}: no reports")
    for document in documents:
        if "checks" not in document:
            raise Unreadable(f"{path}: a report without checks")
        for check in document["checks"]:
            try:
                clock = check["source_clock"]
                if clock != check["target_clock"]:
                    continue
                # both clocks have an edge at 0, where a path within one clock starts
                data = check["data_arrival_time"] * 1e12
                start, end = check["startpoint"], check["endpoint"]
                # a reset that reaches a ready port within the cycle, keyed by the port and the reset
                if directions.get(start) == "input" and directions.get(end) == "output":
                    key = (end, "through_late" if check["path_type"] == "max" else "through_early", start)
                    value = data
                elif directions.get(start) == "input":
                    target = check["target_clock_path"]
                    latency = (target[-1]["arrival"] - target[0]["arrival"]) * 1e12
                    # the timer gives a hold check's margin with the sign turned
                    value = data - latency + check["margin"] * 1e12
                    key = (start, "setup" if check["path_type"] == "max" else "hold", clock)
                    value = value if key[1] == "setup" else -value
                elif directions.get(end) == "output":
                    key = (end, "late" if check["path_type"] == "max" else "early", clock)
                    value = data
                else:
                    continue
            except (KeyError, IndexError, TypeError):
                raise Unreadable(f"{path}: a check lacks a field")
            if key[1] in ("early", "through_early"):
                arcs[key] = min(value, arcs.get(key, value))
            else:
                arcs[key] = max(value, arcs.get(key, value))
    return arcs


def block_latency(path):
    latency = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("\t")
        try:
            clock, count, low, mean, high = words[0], int(words[1]), float(words[2]), float(words[3]), float(words[4])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed line")
        latency[clock] = (count, low, mean, high)
    if set(latency) != set(CLOCKS):
        raise Unreadable(f"{path}: clocks {sorted(latency)}")
    return latency


def sdc_load(path):
    loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", open(path).read(), re.M)
    if len(loads) != 1:
        raise Unreadable(f"{path}: {len(loads)} output loads")
    return float(loads[0])


# layout: DEF pins and LEF abstract

def parse_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    size = (int(die.group(3)) / scale, int(die.group(4)) / scale)
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin entry {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        shapes, place = [], None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+" and position + 1 < len(words):
                key = words[position + 1]
                if key in ("DIRECTION", "USE", "NET"):
                    pin[key.lower()] = words[position + 2]
                    position += 3
                elif key == "SPECIAL" or key == "PORT":
                    if key == "PORT" and shapes:
                        pin["shapes"] += shapes
                        shapes = []
                    position += 2
                elif key == "LAYER":
                    corners = [int(words[position + n]) for n in (4, 5, 8, 9)]
                    shapes.append((words[position + 2], corners))
                    position += 11
                elif key in ("PLACED", "FIXED"):
                    place = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                    if place[2] != "N":
                        raise Unreadable(f"{path}: pin {name} turned {place[2]}")
                    for layer, (x1, y1, x2, y2) in shapes:
                        pin["shapes"].append((layer, tuple(round((value + offset) / scale, 4) for value, offset in
                                                           zip((x1, y1, x2, y2), (place[0], place[1]) * 2))))
                    shapes = []
                    position += 8
                else:
                    raise Unreadable(f"{path}: pin {name}: unparsed '+ {key}'")
            else:
                raise Unreadable(f"{path}: pin {name}: unparsed {word!r}")
        if shapes:
            raise Unreadable(f"{path}: pin {name} has shapes without a place")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read of {section.group(1)}")
    return size, pins


def parse_lef(path):
    macro, pins, obstructions = {}, {}, {}
    pin, layer, inside = None, None, []
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        where = f"{path}:{number}"
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "SITE"):
            continue
        if head == "UNITS":
            inside.append("UNITS")
        elif head == "MACRO":
            if len(words) != 2:
                raise Unreadable(f"{where}: unparsed MACRO line")
            macro.setdefault("names", []).append(words[1])
            inside.append("MACRO")
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            inside.append("PIN")
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            continue
        elif head == "PORT":
            inside.append("PORT")
        elif head == "OBS":
            inside.append("OBS")
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise Unreadable(f"{where}: unparsed RECT")
            if inside[-1:] == ["PORT"]:
                pin["shapes"].append((layer, box))
            elif inside[-1:] == ["OBS"]:
                obstructions.setdefault(layer, []).append(box)
            else:
                raise Unreadable(f"{where}: RECT outside a port or obstruction")
        elif head == "END":
            if len(words) > 1 and words[1] == "LIBRARY":
                break
            if not inside:
                raise Unreadable(f"{where}: END without a block")
            closed = inside.pop()
            if closed == "PIN":
                pin = None
            elif closed == "MACRO":
                macro.setdefault("ends", []).append(words[1] if len(words) > 1 else "")
        else:
            raise Unreadable(f"{where}: unparsed line {line.strip()[:40]!r}")
    if "size" not in macro:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touching = [side for side, hit in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def covered_area(boxes, size):
    xs = sorted({min(max(value, 0.0), size[0]) for box in boxes for value in (box[0], box[2])} | {0.0, size[0]})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(box[1], 0.0), min(box[3], size[1])) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, 0.0
        for low, high in spans:
            if high > reach:
                covered += high - max(low, reach)
                reach = high
        area += covered * (right - left)
    return area


# names of the cell in the other views

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                    "localparam", "defparam", "integer", "genvar"}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|;|[^\s\\A-Za-z_;]+")


def verilog_tops(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    modules, masters = [], set()
    module, head = None, True
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if module is None:
            if token != "module":
                raise Unreadable(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: {token[:30]!r} outside a module")
            module, head = "", False
        elif module == "":
            module = token.lstrip("\\")
            modules.append(module)
        elif token == ";":
            head = True
        elif head:
            if token == "endmodule":
                module = None
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                raise Unreadable(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: unparsed statement at {token[:30]!r}")
            if token not in VERILOG_KEYWORDS:
                masters.add(token.lstrip("\\"))
            head = False
    if module is not None:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return [name for name in modules if name not in masters], len(modules)


def def_designs(path):
    designs = re.findall(r"^DESIGN\s+(.*?)\s*;", open(path).read(), re.M)
    if not designs:
        raise Unreadable(f"{path}: no DESIGN line")
    return designs


SPEF_HEADER_END = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET")


def spef_designs(path):
    designs = []
    with open(path) as handle:
        if not handle.readline().startswith("*SPEF"):
            raise Unreadable(f"{path}: no *SPEF line")
        for number, line in enumerate(handle, 2):
            if line.startswith(SPEF_HEADER_END):
                return designs
            if line.split()[:1] == ["*DESIGN"]:
                match = re.fullmatch(r'\*DESIGN\s+"([^"]*)"\s*', line)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed *DESIGN line")
                designs.append(match.group(1))
    raise Unreadable(f"{path}: the header runs to the end of the file")


# stream records: HEADER, ENDLIB, STRNAME and SNAME (the latter in both SREF and AREF)
GDS_HEADER, GDS_ENDLIB, GDS_STRNAME, GDS_SNAME = 0x00, 0x04, 0x06, 0x12
GDS_WANTED = {GDS_ENDLIB, GDS_STRNAME, GDS_SNAME}


def gds_tops(path):
    data = open(path, "rb").read()
    if len(data) < 4 or data[2] != GDS_HEADER:
        raise Unreadable(f"{path}: no HEADER record")
    defined, referenced = [], set()
    size, position = len(data), 0
    while position + 4 <= size:
        length, kind = data[position] << 8 | data[position + 1], data[position + 2]
        if length < 4 or length & 1:
            raise Unreadable(f"{path}: record of {length} bytes at byte {position}")
        if kind in GDS_WANTED:
            if kind == GDS_ENDLIB:
                break
            name = data[position + 4:position + length].rstrip(b"\0").decode("latin-1")
            if kind == GDS_STRNAME:
                defined.append(name)
            else:
                referenced.add(name)
        position += length
    else:
        raise Unreadable(f"{path}: no ENDLIB record")
    counts = Counter(defined)
    twice = sorted(name for name, count in counts.items() if count > 1)
    return [name for name in counts if name not in referenced], len(counts), twice


def fixed_outline(path):
    """The outline that the configuration's settings fix, in the order the flow reads them: a file
    that another configuration's file sources beside it (source [file join [file dirname
    [info script]] NAME.tcl]) counts at that line, and the last setting stands."""
    text = open(path).read()
    settings = re.findall(r"^\s*set\s+flow\(die\)\s+(.*?)\s*$", text, re.M)
    if len(settings) > 1:
        raise Unreadable(f"{path}: flow(die) is set more than once")
    outline = None
    pattern = (r"^\s*set\s+flow\(die\)\s+(.*?)\s*$"
               r"|^source \[file join \[file dirname \[info script\]\] (\S+?\.tcl)\]")
    for found in re.finditer(pattern, text, re.M):
        if found.group(2):
            included = os.path.join(os.path.dirname(path), found.group(2))
            if not os.path.isfile(included):
                raise Unreadable(f"{path}: sources {included}, which is missing")
            outline = fixed_outline(included) or outline
            continue
        match = re.fullmatch(r"\{\s*(\d+(?:\.\d*)?)\s+(\d+(?:\.\d*)?)\s*\}", found.group(1))
        if not match:
            raise Unreadable(f"{path}: flow(die) is not set as {{WIDTH HEIGHT}}")
        outline = float(match.group(1)), float(match.group(2))
    return outline


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1

    def info(self, text):
        print(f"INFO {text}")


def check_timing(report, corner, model, block, latency, rows, insertion):
    for title, direction, pattern in PORT_GROUPS:
        for kind in ARCS[direction]:
            keys = sorted({key for key in list(model) + list(block)
                           if key[1] == kind and fnmatch.fnmatchcase(key[0], pattern)})
            if not keys:
                report.line(False, f"{corner} {kind} {title}: no arcs in the model or the block")
                continue
            compared, worst, misses = [], None, 0
            for key in keys:
                if key not in model or key not in block:
                    misses += 1
                    report.line(False, f"{corner} {kind} {key[0]} to {key[2]}: missing from {'the model' if key not in model else 'the block'}")
                    continue
                compared.append(key)
                difference = model[key] - block[key]
                if abs(difference) > TOLERANCE_PS:
                    misses += 1
                    report.line(False, f"{corner} {kind} {key[0]} to {key[2]}: model {model[key]:.1f} ps, block {block[key]:.1f} ps")
                if worst is None or abs(difference) > abs(worst[1]):
                    worst = (key, difference)
            if not compared:
                continue
            bound = min if kind == "early" else max
            limit = bound(compared, key=lambda key: block[key])
            clocks = "/".join(sorted({key[2] for key in compared}))
            report.line(misses == 0, f"{corner} {kind} {title} ({clocks}): {len(compared)} arcs, "
                                     f"worst difference {worst[1]:+.2f} ps at {worst[0][0]}")
            rows.append((corner, title, kind, limit[0], model[limit], block[limit]))
    for kind in ("through_late", "through_early"):
        keys = sorted({key for key in list(model) + list(block) if key[1] == kind})
        if not keys:
            report.line(False, f"{corner} {kind} reset to ready: no arcs in the model or the block")
            continue
        compared = []
        for key in keys:
            if key not in model or key not in block:
                report.line(False, f"{corner} {kind} {key[2]} to {key[0]}: missing from {'the model' if key not in model else 'the block'}")
                continue
            compared.append(key)
            report.line(abs(model[key] - block[key]) <= TOLERANCE_PS,
                        f"{corner} {kind} {key[2]} to {key[0]}: model {model[key]:.1f} ps, block {block[key]:.1f} ps")
        if compared:
            limit = (min if kind == "through_early" else max)(compared, key=lambda key: block[key])
            rows.append((corner, "resets to readys", kind, limit[0], model[limit], block[limit]))
    for clock in CLOCKS:
        count, low, mean, high = latency[clock]
        for kind, value in (("min", low), ("max", high)):
            key = (clock, f"insertion_{kind}", clock)
            if key not in model:
                report.line(False, f"{corner} {clock} insertion {kind}: missing from the model")
                continue
            report.line(abs(model[key] - value) <= TOLERANCE_PS,
                        f"{corner} {clock} insertion {kind}: model {model[key]:.1f} ps, block {value:.1f} ps over {count} registers")
        insertion.append((corner, clock, count, low, mean, high))


def same_shapes(ours, theirs):
    return len(ours) == len(theirs) and all(
        a[0] == b[0] and all(abs(p - q) < 1e-3 for p, q in zip(a[1], b[1])) for a, b in zip(sorted(ours), sorted(theirs)))


def check_abstract(report, lef_path, def_path):
    size, layout_pins = parse_def(def_path)
    macro, pins, obstructions = parse_lef(lef_path)
    report.line(all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], size)),
                f"abstract size {macro['size'][0]:g} x {macro['size'][1]:g} um against the die {size[0]:g} x {size[1]:g} um")

    signals = {name for name, pin in layout_pins.items() if pin["use"] not in SUPPLIES.values()}
    abstract_signals = {name for name, pin in pins.items() if pin["use"] not in SUPPLIES.values()}
    for name in sorted(signals - abstract_signals):
        report.line(False, f"pin {name}: in the layout, not in the abstract")
    for name in sorted(abstract_signals - signals):
        report.line(False, f"pin {name}: in the abstract, not in the layout")
    report.line(signals == abstract_signals, f"pin names: {len(abstract_signals)} signal pins in the abstract, {len(signals)} in the layout")

    by_edge = {}
    for name in sorted(signals & abstract_signals):
        pin, layout = pins[name], layout_pins[name]
        shapes = sorted(pin["shapes"])
        edges = {edge_of(box, size) for layer, box in shapes}
        layers = {layer for layer, box in shapes}
        layout_edges = {edge_of(box, size) for layer, box in layout["shapes"]}
        layout_layers = {layer for layer, box in layout["shapes"]}
        edge = "/".join(sorted(edges))
        entry = by_edge.setdefault((edge, "/".join(sorted(layers))), [0, 0])
        entry[0] += 1
        if edges != layout_edges or layers != layout_layers or not same_shapes(shapes, layout["shapes"]) \
                or pin["direction"] != layout["direction"]:
            entry[1] += 1
            report.line(False, f"pin {name}: abstract {edge} {'/'.join(sorted(layers))} {pin['direction']}, layout "
                               f"{'/'.join(sorted(layout_edges))} {'/'.join(sorted(layout_layers))} {layout['direction']}")
    for (edge, layers), (count, misses) in sorted(by_edge.items()):
        report.line(misses == 0 and edge in ("west", "east", "south", "north"),
                    f"pins on the {edge} edge: {count} on {layers}, {count - misses} as in the layout")

    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        layout = layout_pins.get(net)
        if pin is None or layout is None:
            report.line(False, f"supply {net}: missing from the {'abstract' if pin is None else 'layout'}")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        same = same_shapes(pin["shapes"], layout["shapes"])
        report.line(pin["use"] == use and layers == {SUPPLY_LAYER} and same,
                    f"supply {net}: {len(pin['shapes'])} shapes on {'/'.join(sorted(layers)) or 'no layer'} (USE {pin['use']}), "
                    f"{len(layout['shapes'])} in the layout")

    die = size[0] * size[1]
    for layer in OBSTRUCTED_LAYERS:
        share = covered_area(obstructions.get(layer, []), size) / die
        report.line(share > 0.9999, f"obstruction on {layer}: {100 * share:.2f}% of the die")


def check_same_abstract(report, lef_path, reference_path):
    macro, pins, obstructions = parse_lef(lef_path)
    other, other_pins, other_obstructions = parse_lef(reference_path)
    reference = os.path.basename(reference_path)
    report.line(all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], other["size"])),
                f"abstract size {macro['size'][0]:g} x {macro['size'][1]:g} um against {other['size'][0]:g} x "
                f"{other['size'][1]:g} um in {reference}")
    moved = 0
    for name in sorted(set(pins) | set(other_pins)):
        pin, theirs = pins.get(name), other_pins.get(name)
        if pin is None or theirs is None:
            report.line(False, f"pin {name}: in {os.path.basename(lef_path) if theirs is None else reference} only")
            moved += 1
            continue
        if pin["direction"] != theirs["direction"] or pin["use"] != theirs["use"] \
                or not same_shapes(pin["shapes"], theirs["shapes"]):
            report.line(False, f"pin {name}: differs from {reference} in direction, use or shapes")
            moved += 1
    report.line(moved == 0, f"pins: {len(pins)} in the abstract, {len(other_pins)} in {reference}, {moved} differ")


def listed(names):
    return ", ".join(names) or "none"


def name_item(report, item, read):
    try:
        passed, found = read()
    except (Unreadable, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        report.line(False, f"{item}: unreadable, {error}")
        return
    report.line(passed, f"{item}: {found}")


def check_names(report, views, cell, corners):
    base = os.path.join(views, cell)

    def abstract():
        macro = parse_lef(base + ".lef")[0]
        names, ends = macro.get("names", []), macro.get("ends", [])
        return names == [cell] and ends == [cell], f"MACRO {listed(names)}, END {listed(ends)}"

    def netlist():
        tops, count = verilog_tops(base + ".v")
        return tops == [cell], f"top module {listed(tops)} of {count} modules"

    def layout():
        designs = def_designs(base + ".def")
        return designs == [cell], f"DESIGN {listed(designs)}"

    def stream():
        tops, count, twice = gds_tops(base + ".gds")
        found = f"top cell {listed(tops)} of {count} cells"
        return tops == [cell] and not twice, found + (f", defined twice {listed(twice)}" if twice else "")

    def parasitics(corner):
        designs = spef_designs(f"{base}_{corner}.spef")
        return designs == [cell], "*DESIGN " + listed(f'"{name}"' for name in designs)

    name_item(report, f"LEF cell name {cell}", abstract)
    name_item(report, f"netlist cell name {cell}", netlist)
    name_item(report, f"DEF cell name {cell}", layout)
    for corner in corners:
        name_item(report, f"{corner} SPEF cell name {cell}", lambda: parasitics(corner))
    name_item(report, f"GDS cell name {cell}", stream)


def check_liberty_name(report, corner, library, cell):
    name = library.args[0] if library.args else ""
    cells = [group.args[0] if group.args else "" for group in library.find("cell")]
    report.line(name == f"{cell}_{corner}" and cells == [cell],
                f"{corner} Liberty cell name {cell}: library {name or 'unnamed'}, cell {listed(cells)}")


def check_outline(report, lef_path, die, settings_path):
    size = parse_lef(lef_path)[0]["size"]
    fixed = fixed_outline(settings_path)
    found = f"abstract {size[0]:g} x {size[1]:g} um, die {die[0]:g} x {die[1]:g} um"
    if fixed is None:
        report.line(False, f"outline: {found}, and {settings_path} fixes no outline (flow(die))")
        return
    same = all(abs(a - b) < 1e-3 and abs(a - c) < 1e-3 for a, b, c in zip(size, die, fixed))
    report.line(same, f"outline: {found}, fixed {fixed[0]:g} x {fixed[1]:g} um in {settings_path}")


def check_def_view(report, view_path, die, layout_pins):
    size, pins = parse_def(view_path)
    differ = sorted(name for name in set(pins) | set(layout_pins)
                    if name not in pins or name not in layout_pins
                    or any(pins[name][key] != layout_pins[name][key] for key in ("direction", "use", "net"))
                    or not same_shapes(pins[name]["shapes"], layout_pins[name]["shapes"]))
    same_die = all(abs(a - b) < 1e-3 for a, b in zip(size, die))
    report.line(same_die and not differ,
                f"DEF view against the layout: die {size[0]:g} x {size[1]:g} um against {die[0]:g} x {die[1]:g} um, "
                f"{len(pins)} pins against {len(layout_pins)}, {len(differ)} differ"
                + (f" ({listed(differ[:5])})" if differ else ""))


SDC_COMMANDS = {"current_design", "create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_input_delay",
                "set_output_delay", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load"}
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) -?[\d.]+ -clock \[get_clocks \{\w+\}\] -(min|max) "
                        r"(?:-add_delay )?(?:-reference_pin \[get_pins \{[^}]+\}\] )?\[get_ports \{([^}]+)\}\]$")


def check_constraints(report, mode, path, layout_pins):
    delays, constant, clocks, misses = {}, set(), set(), 0
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        outside = re.sub(r"\{[^}]*\}", "", line)
        if command not in SDC_COMMANDS or "$" in outside or "-library" in line:
            misses += 1
            report.line(False, f"constraints {mode}:{number}: {line[:60]!r} does not stand alone")
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed port delay")
            delays.setdefault(match.group(3), set()).add(match.group(2))
        elif command == "set_case_analysis":
            constant.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
        elif command == "create_clock":
            clocks.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    ports = [name for name, pin in layout_pins.items()
             if pin["use"] not in SUPPLIES.values() and name not in clocks and name not in constant]
    for name in sorted(ports):
        if delays.get(name) != {"min", "max"}:
            misses += 1
            report.line(False, f"constraints {mode}: {name} has {' and '.join(sorted(delays.get(name, ()))) or 'no'} budget")
    report.line(misses == 0, f"constraints {mode}: {len(ports)} ports with a max and a min budget as plain numbers, "
                             f"{len(clocks)} clocks, {len(constant)} held constant, nothing sourced")


def write_tables(folder, rows, insertion, layout):
    stamp = f".. generated by scripts/check_views.py (make check-views) from the layout whose DEF has sha256 {layout}; do not edit"
    lines = [
        stamp,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 20 12 22 12 12",
        "",
        "   * - Corner",
        "     - Ports",
        "     - Arc",
        "     - Worst port",
        "     - Model (ps)",
        "     - Block (ps)",
    ]
    for corner, title, kind, port, model, block in rows:
        lines += [f"   * - {corner}", f"     - {title}", f"     - {kind}", f"     - ``{port}``", f"     - {model:.1f}", f"     - {block:.1f}"]
    with open(os.path.join(folder, "model_against_block.inc"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [
        stamp,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 14 14 16 14 14 14",
        "",
        "   * - Corner",
        "     - Clock",
        "     - Registers",
        "     - Min (ps)",
        "     - Mean (ps)",
        "     - Max (ps)",
    ]
    for corner, clock, count, low, mean, high in insertion:
        lines += [f"   * - {corner}", f"     - ``{clock}``", f"     - {count:,}", f"     - {low:.1f}", f"     - {mean:.1f}", f"     - {high:.1f}"]
    with open(os.path.join(folder, "clock_insertion.inc"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block", required=True, help="folder of the timer's reports, one subfolder a corner")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--tables", help="folder for the tables that the integration notes include")
    parser.add_argument("--cell", default="kernite_rqt", help="the cell name that every view carries")
    parser.add_argument("--settings", required=True, help="the configuration's settings, whose flow(die) fixes the outline")
    parser.add_argument("--same-abstract", help="an abstract whose size and pins this one must equal, apart from its name")
    args = parser.parse_args()
    cell = args.cell

    report = Report()
    rows, insertion = [], []
    needed = [args.def_path, args.sdc, args.settings] + ([args.same_abstract] if args.same_abstract else [])
    needed += [os.path.join(args.views, cell + suffix) for suffix in (".lef", ".v", ".def", ".gds")]
    needed += [os.path.join(args.views, f"{cell}_{mode}.sdc") for mode in args.mode]
    for corner in args.corner:
        needed += [os.path.join(args.views, f"{cell}_{corner}{suffix}") for suffix in (".lib", ".spef")]
        needed += [os.path.join(args.block, corner, name) for name in
                   ("nominal_ports.json", "derated_ports.json", "nominal_latency.tsv")]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        report.line(False, f"inputs: {path} is missing")
    if missing:
        fail(report)

    check_names(report, args.views, cell, args.corner)
    try:
        load = sdc_load(args.sdc)
        for corner in args.corner:
            liberty = os.path.join(args.views, f"{cell}_{corner}.lib")
            library = parse_liberty(liberty)
            check_liberty_name(report, corner, library, cell)
            model = model_arcs(library, liberty, load)
            folder = os.path.join(args.block, corner)
            ports = port_directions(os.path.join(folder, "nominal_ports.json"))
            # the model's setup and hold carry the block's derates, and its delays are nominal
            nominal = block_arcs(os.path.join(folder, "nominal_ports.json"), ports)
            derated = block_arcs(os.path.join(folder, "derated_ports.json"), ports)
            block = {key: value for key, value in derated.items() if key[1] in ("setup", "hold")}
            block.update({key: value for key, value in nominal.items()
                          if key[1] in ("late", "early", "through_late", "through_early")})
            latency = block_latency(os.path.join(folder, "nominal_latency.tsv"))
            check_timing(report, corner, model, block, latency, rows, insertion)
        check_abstract(report, os.path.join(args.views, f"{cell}.lef"), args.def_path)
        die, layout_pins = parse_def(args.def_path)
        check_outline(report, os.path.join(args.views, f"{cell}.lef"), die, args.settings)
        if args.same_abstract:
            check_same_abstract(report, os.path.join(args.views, f"{cell}.lef"), args.same_abstract)
        check_def_view(report, os.path.join(args.views, f"{cell}.def"), die, layout_pins)
        for mode in args.mode:
            check_constraints(report, mode, os.path.join(args.views, f"{cell}_{mode}.sdc"), layout_pins)
    except Unreadable as error:
        report.line(False, f"unreadable: {error}")
        fail(report)
    except (ValueError, IndexError, KeyError) as error:
        report.line(False, f"unreadable: a view or report has an unexpected line ({type(error).__name__}: {error})")
        fail(report)

    if args.tables:
        with open(args.def_path, "rb") as handle:
            layout = hashlib.sha256(handle.read()).hexdigest()[:12]
        write_tables(args.tables, rows, insertion, layout)
        report.info(f"tables written to {args.tables}")
    if report.failures:
        fail(report)
    print("PASS views")


def fail(report):
    print(f"FAIL views: {report.failures} items")
    sys.exit(1)


def port_directions(path):
    directions = {}
    for document in json_documents(path):
        for check in document.get("checks", []):
            start, end = check.get("startpoint", ""), check.get("endpoint", "")
            if "/" not in start:
                directions[start] = "input"
            if "/" not in end:
                directions[end] = "output"
    return directions


if __name__ == "__main__":
    main()
