#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
KINDS = ("internal", "switching", "leakage")
TOLERANCE_PCT = 0.5
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# top-level cells by name, first match wins
TOP_GROUPS = (
    ("clock tree", re.compile(r"clkbuf_|clkload|clock_macro_|\w*clk_delay_")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew)\d+$")),
    ("scan", re.compile(r"scan_")),
    ("spare cells", re.compile(r"spare_")),
    ("fillers and taps", re.compile(r"FILLER_|TAP_|PHY_EDGE_ROW_")),
)
OTHER_TOP = "other top-level"
STANDARD_CELL = re.compile(r"\w+_ASAP7_\w+$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"FAIL {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def find_inputs(folder):
    if not os.path.isdir(folder):
        fail(f"{folder}: no such folder")
    paths = {"instances": os.path.join(folder, "power", "instances.tsv"), "report": os.path.join(folder, "report.json")}
    candidates = [os.path.join(folder, "activity", "activity.tcl"), os.path.join(folder, "activity.tcl")]
    paths["activity"] = next((path for path in candidates if os.path.isfile(path)), None)
    if paths["activity"] is None:
        fail(f"{folder}: neither {candidates[0]} nor {candidates[1]} exists")
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    return paths


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no \"figures\" object")
    for name in FIGURES:
        if name not in figures:
            fail(f"{path}: figure {name} is missing")
        if isinstance(figures[name], bool) or not isinstance(figures[name], (int, float)) or not math.isfinite(figures[name]):
            fail(f"{path}: figure {name} is not a number ({figures[name]!r})")
    if figures["workload_ns"] <= 0:
        fail(f"{path}: figure workload_ns is {figures['workload_ns']}, not above zero")
    if not isinstance(report.get("name"), str):
        fail(f"{path}: no configuration \"name\"")
    return report["name"], figures


def read_settings(path, seen=()):
    if path in seen:
        fail(f"{path}: includes itself")
    if not os.path.isfile(path):
        fail(f"{path}: no such sign-off settings file (give the one with [power] macro_mw as --limits)")
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    merged = {}
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        base = os.path.join(REPOSITORY, name)
        if not os.path.isfile(base):
            base = os.path.join(os.path.dirname(path), name)
        merged |= read_settings(base, seen + (path,))
    merged |= settings.get("power", {}).get("macro_mw", {})
    return merged


def macro_power(limits, configuration):
    path = limits or os.path.join(REPOSITORY, "signoff", f"{configuration}.toml")
    table = read_settings(path)
    for master, milliwatts in table.items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            fail(f"{path}: [power] macro_mw.{master} is not a power above zero")
    return table, path


def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    for group, pattern in TOP_GROUPS:
        if pattern.match(name):
            return group
    return OTHER_TOP


def read_instances(path, fixed_mw, fixed_path):
    units, macros, kinds = {}, {}, dict.fromkeys(KINDS, 0.0)
    clock = {"cells": 0, "gates": 0, "mw": 0.0}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path}: column {column} is missing from the header")
        where = [header.index(column) for column in COLUMNS]
        rows = 0
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}: {line.strip()[:120]}")
            name, cell = fields[where[0]], fields[where[1]]
            if not name or not cell:
                fail(f"{path}:{line_number}: empty instance or cell name")
            watts = [number(fields[index], f"{path}:{line_number} {column}") for index, column in zip(where[2:], COLUMNS[2:])]
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path}:{line_number}: the internal, switching and leakage power of {name} do not add up to its total_w")
            milliwatts = [value * 1e3 for value in watts]
            rows += 1

            for kind, value in zip(KINDS, milliwatts):
                kinds[kind] += value

            if not STANDARD_CELL.match(cell):
                if cell not in fixed_mw:
                    fail(f"{path}:{line_number}: macro {name} is a {cell}, for which {fixed_path} gives no [power] macro_mw")
                macros[name] = {"cell": cell, "power": milliwatts, "fixed": float(fixed_mw[cell])}
                continue

            group = group_of(name)
            totals = units.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            totals[0] += 1
            for index, value in enumerate(milliwatts, 1):
                totals[index] += value

            if group == "clock tree" or cell.startswith("ICG"):
                clock["gates" if cell.startswith("ICG") else "cells"] += 1
                clock["mw"] += milliwatts[3]
    if not rows:
        fail(f"{path}: no instance rows")
    if not macros:
        fail(f"{path}: no macro instance")
    return units, macros, kinds, clock


def read_clock_pins(path, macros):
    pins = {}
    trailer = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                match = ACTIVITY.match(line)
                if not match:
                    fail(f"{path}:{line_number}: activity line does not parse: {line[:120]}")
                pin = match.group(1)
                rate = number(match.group(2), f"{path}:{line_number} transitions of {pin}")
                duty = number(match.group(3), f"{path}:{line_number} duty of {pin}")
                if rate < 0 or not 0 <= duty <= 1:
                    fail(f"{path}:{line_number}: activity of {pin} out of range: {line}")
                instance, _, terminal = pin.rpartition(".")
                if instance in macros and terminal.endswith("clk"):
                    pins[pin] = rate
            elif line.startswith("foreach ") or trailer:
                # the loop that applies the array to the design closes the file
                trailer = True
            elif line.strip():
                fail(f"{path}:{line_number}: line does not parse: {line[:120]}")
    for instance in macros:
        if not any(pin.startswith(instance + ".") for pin in pins):
            fail(f"{path}: no activity on a clock pin of macro {instance}")
    return pins


def measure(folder, limits, period_ns):
    paths = find_inputs(folder)
    configuration, figures = read_report(paths["report"])
    fixed_mw, fixed_path = macro_power(limits, configuration)
    units, macros, kinds, clock = read_instances(paths["instances"], fixed_mw, fixed_path)
    pins = read_clock_pins(paths["activity"], macros)

    liberty = sum(kinds.values())
    fixed = sum(macro["fixed"] for macro in macros.values())
    macro_total = sum(macro["power"][3] + macro["fixed"] for macro in macros.values())
    cycles = figures["workload_ns"] / period_ns
    edges = {pin: (rate, rate * figures["workload_ns"] * 1e-9 / 2, cycles) for pin, rate in sorted(pins.items())}
    return {"folder": folder, "configuration": configuration, "figures": figures, "units": units, "macros": macros,
            "kinds": kinds, "clock": clock, "liberty": liberty, "fixed": fixed, "macro_total": macro_total,
            "edges": edges, "fixed_path": fixed_path}


def agreement(run):
    figures = run["figures"]
    pairs = [("total", run["liberty"] + run["fixed"], figures["power_mw"]),
             ("internal", run["kinds"]["internal"], figures["internal_power_mw"]),
             ("switching", run["kinds"]["switching"], figures["switching_power_mw"]),
             ("leakage", run["kinds"]["leakage"], figures["leakage_power_mw"]),
             ("macro", run["macro_total"], figures["macro_power_mw"])]
    lines, bad = [], []
    for name, summed, reported in pairs:
        difference = summed - reported
        share = 100 * abs(difference) / reported if reported else math.inf
        lines.append(f"{name:<10} {summed:10.3f} mW summed, {reported:10.3f} mW reported, difference {signed(difference, 4)} mW ({share:.3f} %)")
        if share > TOLERANCE_PCT:
            bad.append(f"{run['folder']}: the {name} power summed from instances.tsv is {summed:.3f} mW, "
                       f"{share:.2f} % off the report's {reported:.3f} mW (at most {TOLERANCE_PCT} %)")
    return lines, bad


def mw(value):
    return "" if value is None else f"{value:.3f}"


def signed(value, places):
    return f"{round(value, places) + 0.0:+.{places}f}"


def unit_order(units):
    top = [group for group, _ in TOP_GROUPS] + [OTHER_TOP]
    order = sorted((name for name in units if name not in top), key=lambda name: -units[name][4])
    return order + [group for group in top if group in units]


def unit_table(run):
    units = run["units"]
    order = unit_order(units)
    rows = [[name, str(units[name][0])] + [mw(value) for value in units[name][1:]] for name in order]
    macros = run["macros"].values()
    liberty = [sum(macro["power"][index] for macro in macros) for index in range(4)]
    rows.append(["macros, Liberty", str(len(macros))] + [mw(value) for value in liberty])
    rows.append(["macros, fixed addition", str(len(macros)), "", "", "", mw(run["fixed"])])
    count = sum(units[name][0] for name in units) + len(macros)
    total = [sum(units[name][index] for name in units) + liberty[index - 1] for index in range(1, 5)]
    total[3] += run["fixed"]
    rows.append(["total", str(count)] + [mw(value) for value in total])
    return ["unit", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows


def macro_table(run):
    rows = []
    for name, macro in sorted(run["macros"].items()):
        power = macro["power"]
        rows.append([name, macro["cell"]] + [mw(value) for value in power] + [mw(macro["fixed"]), mw(power[3] + macro["fixed"])])
    rows.append(["total", "", "", "", "", mw(sum(macro["power"][3] for macro in run["macros"].values())), mw(run["fixed"]), mw(run["macro_total"])])
    return ["macro", "cell", "internal (mW)", "switching (mW)", "leakage (mW)", "Liberty (mW)", "fixed (mW)", "total (mW)"], rows


def kind_items(run):
    figures, kinds, clock = run["figures"], run["kinds"], run["clock"]
    return [("internal", kinds["internal"], figures["internal_power_mw"]),
            ("switching", kinds["switching"], figures["switching_power_mw"]),
            ("leakage", kinds["leakage"], figures["leakage_power_mw"]),
            ("fixed macro addition", run["fixed"], None),
            ("total", run["liberty"] + run["fixed"], figures["power_mw"]),
            (f"clock ({clock['cells']} tree cells, {clock['gates']} ICG)", clock["mw"], figures["clock_power_mw"])]


def kind_table(run):
    rows = [[name, mw(summed), mw(reported), "" if reported is None else signed(summed - reported, 4)]
            for name, summed, reported in kind_items(run)]
    return ["kind", "summed (mW)", "reported (mW)", "difference (mW)"], rows


def edge_table(run, period_ns):
    rows = [[pin, f"{rate:.6g}", f"{rising:.0f}", f"{cycles:.0f}", f"{100 * rising / cycles:.2f}"]
            for pin, (rate, rising, cycles) in run["edges"].items()]
    return ["macro clock pin", "transitions/s", "rising edges", f"cycles at {period_ns:g} ns", "share (%)"], rows


def comparison_table(before, after):
    items = []
    for name in dict.fromkeys(unit_order(after["units"]) + unit_order(before["units"])):
        items.append((f"unit {name}", *(run["units"][name][4] if name in run["units"] else None for run in (before, after))))
    for name in sorted(set(before["macros"]) | set(after["macros"])):
        items.append((f"macro {name}", *(run["macros"][name]["power"][3] + run["macros"][name]["fixed"] if name in run["macros"] else None
                                         for run in (before, after))))
    for (name, old, _), (_, new, _) in zip(kind_items(before), kind_items(after)):
        if name != "total":
            items.append((f"kind {name.split(' (')[0]}", old, new))
    items.append(("power_mw", before["figures"]["power_mw"], after["figures"]["power_mw"]))
    rows = [[name, mw(old) or "absent", mw(new) or "absent", "" if old is None or new is None else signed(new - old, 3)]
            for name, old, new in items]
    return ["item", "before (mW)", "after (mW)", "difference (mW)"], rows


def text_table(title, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [[cell[0].upper() + cell[1:] for cell in header]] + rows:
        lines.append("   * - " + " ".join(f"``{word}``" if re.search(r"[._]", word) else word for word in row[0].split(" ")))
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, macro and kind.")
    parser.add_argument("folder")
    parser.add_argument("--before")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--rst")
    parser.add_argument("--limits", help="sign-off settings with [power] macro_mw (default: signoff/NAME.toml of the report's name)")
    args = parser.parse_args()
    if not args.period_ns > 0:
        fail(f"--period-ns {args.period_ns} is not above zero")

    after = measure(args.folder, args.limits, args.period_ns)
    before = measure(args.before, args.limits, args.period_ns) if args.before else None

    figures = after["figures"]
    print(f"power of {after['configuration']} in {args.folder}: {figures['power_mw']:.3f} mW over a workload of "
          f"{figures['workload_ns']:g} ns, with the fixed macro power of {after['fixed_path']}")
    tables = [("Power by unit", *unit_table(after)),
              ("Power by macro", *macro_table(after)),
              ("Power by kind", *kind_table(after)),
              ("Macro clock edges on the workload", *edge_table(after, args.period_ns))]
    if before:
        tables.append((f"Power before ({before['configuration']}) and after ({after['configuration']})", *comparison_table(before, after)))
    for title, header, rows in tables:
        print()
        print(text_table(title.lower(), header, rows))

    problems = []
    for role, run in [(role, run) for role, run in (("before", before), ("after", after)) if run]:
        lines, bad = agreement(run)
        print(f"\nsums of {role if before else 'the run'} ({run['folder']}) against its report.json, at most {TOLERANCE_PCT} % apart")
        print("\n".join(lines))
        problems += bad
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n\n".join(rst_table(title, header, rows) for title, header, rows in tables) + "\n")
    print("\nPASS the instance sums and the fixed macro power reproduce the report")


if __name__ == "__main__":
    main()
