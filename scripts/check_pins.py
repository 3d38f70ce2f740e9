#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys


class Unparsed(Exception):
    pass


def read_pins(path):
    """Pins of a DEF in file order, each with its ports' shapes and placements, in database units."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise Unparsed(f"{path} has no {'UNITS' if not units else 'PINS section'}")
    tokens = section.group(2).split()
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{path}: the PINS section ends inside an entry ({' '.join(current[:3])} ...)")
    pins = [read_pin(words, path) for words in statements]
    if len(pins) != int(section.group(1)):
        raise Unparsed(f"{path}: PINS {section.group(1)} heads {len(pins)} entries")
    return int(units.group(1)), pins


def read_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"{path}: entry {' '.join(words[:4])} ...")
    pin = {"name": words[1], "net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}

    def fail(at):
        raise Unparsed(f"{path}: pin {pin['name']} at '{' '.join(words[at:at + 6])}'")

    def number(at):
        if not re.fullmatch(r"-?\d+", words[at] if at < len(words) else ""):
            fail(at)
        return int(words[at])

    def point(at):
        if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
            fail(at)
        return (number(at + 1), number(at + 2)), at + 4

    def port():
        if not pin["ports"] or pin["ports"][-1]["status"]:
            pin["ports"].append({"shapes": [], "status": None, "at": None, "orient": None})
        return pin["ports"][-1]

    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            fail(index)
        key = words[index + 1]
        if key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key in ("NET", "DIRECTION", "USE") and index + 2 < len(words):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "PORT":
            pin["ports"].append({"shapes": [], "status": None, "at": None, "orient": None})
            index += 2
        elif key == "LAYER" and index + 2 < len(words):
            low, index_after = point(index + 3)
            high, index_after = point(index_after)
            port()["shapes"].append((words[index + 2], low + high))
            index = index_after
        elif key in ("PLACED", "FIXED", "COVER"):
            entry = port()
            entry["status"] = key
            entry["at"], index = point(index + 2)
            if index >= len(words) or words[index] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(index)
            entry["orient"] = words[index]
            index += 1
        else:
            fail(index)
    if not pin["ports"] or any(not entry["shapes"] or not entry["status"] for entry in pin["ports"]):
        raise Unparsed(f"{path}: pin {pin['name']} has a port without a shape or a placement")
    return pin


def describe(entry):
    shapes = ", ".join(f"{layer} ({box[0]} {box[1]}) ({box[2]} {box[3]})" for layer, box in entry["shapes"])
    return f"{shapes} {entry['status']} ({entry['at'][0]} {entry['at'][1]}) {entry['orient']}"


def compare_pins(layout, reference, all_fixed):
    """Differences of each pin, by name, and of the order of the pins both hold."""
    layout_by_name = {pin["name"]: pin for pin in layout}
    reference_by_name = {pin["name"]: pin for pin in reference}
    faults = []
    for pin in reference:
        name = pin["name"]
        other = layout_by_name.get(name)
        if other is None:
            faults.append((name, "missing from the layout"))
            continue
        differences = []
        for key in ("direction", "use"):
            if other[key] != pin[key]:
                differences.append(f"{key} {other[key]} against {pin[key]}")
        if len(other["ports"]) != len(pin["ports"]):
            differences.append(f"{len(other['ports'])} ports against {len(pin['ports'])}")
        for mine, theirs in zip(other["ports"], pin["ports"]):
            if mine["shapes"] != theirs["shapes"] or mine["at"] != theirs["at"] or mine["orient"] != theirs["orient"]:
                differences.append(f"{describe(mine)} against {describe(theirs)}")
            elif all_fixed and mine["status"] != "FIXED":
                differences.append(f"{mine['status']}, not FIXED")
            elif not all_fixed and mine["status"] != theirs["status"]:
                differences.append(f"{mine['status']} against {theirs['status']}")
        if differences:
            faults.append((name, "; ".join(differences)))
    for pin in layout:
        if pin["name"] not in reference_by_name:
            faults.append((pin["name"], "not in the reference"))
    shared = [pin["name"] for pin in layout if pin["name"] in reference_by_name]
    expected = [pin["name"] for pin in reference if pin["name"] in layout_by_name]
    for index, (mine, theirs) in enumerate(zip(shared, expected)):
        if mine != theirs:
            faults.append(("order", f"entry {index} of the shared pins is {mine} in the layout and {theirs} in the reference"))
            break
    return faults


def read_table(path, units):
    """Rows of a pin table, each as the pin's name, direction, layer, box in database units and status."""
    rows = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        raise Unparsed(f"{path} does not start with its generator's line")
    source = re.search(r"SHA-256 ([0-9a-f]{64})", lines[0])
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or fields[7] not in ("PLACED", "FIXED") \
                or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[3:7]):
            raise Unparsed(f"{path}: line {number} '{line.strip()}'")
        box = tuple(round(float(value) * units) for value in fields[3:7])
        rows.append((fields[0], fields[1], fields[2], box, fields[7]))
    return (source.group(1) if source else None), rows


def describe_row(row):
    _, direction, layer, box, status = row
    return f"{direction} {layer} ({box[0]} {box[1]}) ({box[2]} {box[3]}) {status}"


def table_faults(rows, reference):
    """Differences between the table and the reference's signal pins, row by row in the reference's order."""
    faults = []
    wanted = []
    for pin in reference:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            faults.append((pin["name"], "has more than one shape, which a table row can't hold"))
            continue
        entry = pin["ports"][0]
        layer, box = entry["shapes"][0]
        x, y = entry["at"]
        wanted.append((pin["name"], pin["direction"], layer, (x + box[0], y + box[1], x + box[2], y + box[3]), entry["status"]))
    by_name = {row[0]: row for row in rows}
    for row in wanted:
        found = by_name.get(row[0])
        if found is None:
            faults.append((row[0], "has no row in the table"))
        elif found != row:
            faults.append((row[0], f"row {describe_row(found)} against {describe_row(row)} in the reference"))
    names = {row[0] for row in wanted}
    faults += [(row[0], "is in the table only") for row in rows if row[0] not in names]
    order = [row[0] for row in rows if row[0] in names]
    if not faults and order != [row[0] for row in wanted]:
        faults.append(("order", "the table lists the pins in another order than the reference"))
    return faults, len(wanted)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="DEF whose pins are checked")
    parser.add_argument("--reference", required=True, help="DEF whose pins the layout must keep")
    parser.add_argument("--table", help="pin table to check against the reference instead of a layout")
    parser.add_argument("--fixed", action="store_true",
                        help="every pin of the layout must be FIXED, whatever its status in the reference")
    args = parser.parse_args()
    if bool(args.layout) == bool(args.table):
        parser.error("give either a layout DEF or --table")
    subject = args.table or args.layout
    for path in (subject, args.reference):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    try:
        units, reference = read_pins(args.reference)
        if args.table:
            source, rows = read_table(args.table, units)
        else:
            layout_units, layout = read_pins(args.layout)
            if layout_units != units:
                print(f"FAIL units: {layout_units} per micron in {args.layout} against {units} in {args.reference}")
                return 1
    except Unparsed as fault:
        print(f"FAIL unparsed: {fault}")
        return 1

    if args.table:
        faults, count = table_faults(rows, reference)
        note = "the DEF it was written from" if source == digest(args.reference) else f"written from {(source or 'no DEF')[:12]}"
        summary = f"{count} signal pins of {args.table} match {args.reference} ({note})"
    else:
        faults = compare_pins(layout, reference, args.fixed)
        summary = (f"{len(layout)} pins of {args.layout} match {args.reference} in direction, layer, rectangle, point, "
                   f"orientation and order, " + ("each FIXED" if args.fixed else "each with its status"))
    for name, detail in faults:
        print(f"FAIL pin {name}: {detail}")
    if faults:
        print(f"FAILED: {len(faults)} pin(s) differ")
        return 1
    print(f"PASS pins: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
