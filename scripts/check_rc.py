#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
LIMIT = 0.05

# nets whose extracted capacitance is below this many fF say little about the wire
SMALL_NET_FF = 0.5


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    layers, vias, wires = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            if words[0] == "set_wire_rc":
                kind = words[1].lstrip("-")
                options = dict(zip(words[2::2], words[3::2]))
                wires[kind] = options
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options.get("-capacitance", 0)))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
    return layers, vias, wires


def wire_values(wires, kind, layers):
    options = wires.get(kind)
    if options is None:
        return None
    if "-layer" in options:
        return layers.get(options["-layer"])
    return float(options["-resistance"]), float(options["-capacitance"])


def via_cut(name, layer):
    match = re.match(r"(?i)via(\d)(\d)", name)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    match = re.match(r"(?i)via(\d)_(\d)", name)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    return f"V{int(layer[1:])}" if layer and layer[1:].isdigit() else None


def read_def(path, strict=False):
    nets = {}
    units = 1000
    inside = False
    declared = None
    statements = 0
    closed = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                inside = line.startswith("NETS ")
                if inside and strict:
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                closed = True
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                parse_net("".join(statement), units, nets, strict)
                statements += 1
                statement = []
    if strict:
        if not inside:
            raise ValueError(f"{path} has no NETS section")
        if not closed or statement:
            raise ValueError(f"{path} ends inside its NETS section")
        if statements != declared:
            raise ValueError(f"{path} declares {declared} nets and holds {statements}")
    return nets


def parse_net(text, units, nets, strict=False):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        if strict:
            raise ValueError(f"unparsed net statement: {text.strip()[:80]}")
        return
    name = plain(words[1])
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    routed = False
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 1
            continue
        routed = True
        layer = words[index + 1]
        index += 2
        last = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
                index = words.index(")", index) + 1
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                index += 2 if word in ("TAPERRULE", "STYLE", "MASK") else 1
                continue
            cut = via_cut(word, layer)
            if strict and not re.match(r"(?i)via\d_?\d", word):
                raise ValueError(f"unparsed word {word} in the route of net {name}")
            if cut in vias:
                vias[cut] += 1
            index += 1
    if routed:
        nets[name] = (use, lengths, vias)


SPEF_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS", "*END")
SPEF_SECTIONS = {"*NAME_MAP": "map", "*PORTS": "ports", "*D_NET": None, "*CONN": "conn", "*CAP": "cap", "*RES": "res"}


def spef_line_known(words, section):
    if not words or words[0].startswith("//") or words[0] in SPEF_HEADER:
        return True
    if section == "map":
        return len(words) == 2
    if section == "ports":
        return len(words) >= 2 and words[1] in ("I", "O", "B")
    if section == "conn":
        return words[0] in ("*I", "*P")
    if section == "cap":
        return len(words) in (3, 4) and number(words[-1])
    if section == "res":
        return len(words) == 4 and number(words[-1])
    return False


def number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def read_spef(path, strict=False):
    names = {}
    totals = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    c_unit = r_unit = None
    net = None
    section = None
    resistance = 0.0
    strict_section = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if strict:
                words = line.split()
                if words and words[0] in SPEF_SECTIONS:
                    if words[0] == "*D_NET" and (net is not None or len(words) != 3):
                        raise ValueError(f"{path}:{line_number}: *D_NET out of place or malformed")
                    strict_section = SPEF_SECTIONS[words[0]]
                elif words[:1] == ["*END"]:
                    strict_section = None
                elif not spef_line_known(words, strict_section):
                    raise ValueError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * res_scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        raise ValueError(f"{path} gives no *C_UNIT or *R_UNIT")
    if strict and net is not None:
        raise ValueError(f"{path} ends inside net {net}")
    if strict and not totals:
        raise ValueError(f"{path} holds no *D_NET")
    return totals


def fit(rows, values, columns):
    matrix = np.array(rows, dtype=float)
    used = [i for i in range(len(columns)) if matrix[:, i].sum() > 0]
    solution, *_ = np.linalg.lstsq(matrix[:, used], np.array(values), rcond=None)
    result = dict.fromkeys(columns, None)
    for i, value in zip(used, solution):
        result[columns[i]] = float(value)
    return result


def net_rows(nets, extracted):
    rows = {"SIGNAL": [], "CLOCK": []}
    caps = {"SIGNAL": [], "CLOCK": []}
    resistances = {"SIGNAL": [], "CLOCK": []}
    unmatched = 0
    for name, (use, lengths, vias) in nets.items():
        if use not in rows or name not in extracted:
            unmatched += name not in extracted and use in rows
            continue
        capacitance, resistance = extracted[name]
        if capacitance < SMALL_NET_FF or sum(lengths.values()) == 0:
            continue
        rows[use].append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
        caps[use].append(capacitance)
        resistances[use].append(resistance)
    return rows, caps, resistances, unmatched


def fit_layers(rows, resistances, caps):
    signal_r = fit(rows, resistances, LAYERS + CUTS)
    # the estimate before routing has no via capacitance, so the vias' share goes to the layers
    signal_c = fit([row[:len(LAYERS)] for row in rows], caps, LAYERS)
    signal_c.update(dict.fromkeys(CUTS, 0.0))
    return signal_r, signal_c


def wire_means(rows, caps, resistances, signal_r, signal_c):
    # one value for every layer, weighted by the routed length of each
    totals = np.array(rows["SIGNAL"]).sum(axis=0)
    weights = totals[:len(LAYERS)] / totals[:len(LAYERS)].sum()
    signal_mean = (float(sum(w * signal_r[l] for w, l in zip(weights, LAYERS) if signal_r[l] is not None)),
                   float(sum(w * signal_c[l] for w, l in zip(weights, LAYERS) if signal_c[l] is not None)))
    if not rows["CLOCK"]:
        return signal_mean, None
    clock_rows = np.array(rows["CLOCK"])
    clock_length = clock_rows[:, :len(LAYERS)].sum()
    clock_c = float(np.sum(caps["CLOCK"]) / clock_length)
    # the via part of the clock nets' resistance is taken off with the signal nets' via fit
    via_part = float(np.sum(clock_rows[:, len(LAYERS):] @ np.array([signal_r[c] or 0.0 for c in CUTS])))
    clock_r = float((np.sum(resistances["CLOCK"]) - via_part) / clock_length)
    return signal_mean, (clock_r, clock_c)


def error(table, fitted):
    return table / fitted - 1 if fitted else float("inf")


def net_error(rows, values, coefficients):
    predicted = np.array(rows, dtype=float) @ np.array(coefficients, dtype=float)
    values = np.array(values)
    keep = values > 0
    bias = predicted[keep].sum() / values[keep].sum() - 1
    spread = np.median(np.abs(predicted[keep] / values[keep] - 1))
    return bias, spread


def write_table(path, fitted_r, fitted_c, platform_vias, signal, clock, source,
                generator="scripts/check_rc.py (make rc-table)",
                note="per-layer unit resistance (kohm/um) and capacitance (fF/um) fitted over the routed signal nets"):
    lines = [f"# generated by {generator} from the extraction of {source}; do not edit",
             f"# {note}"]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {fitted_r[layer]:.6g} -capacitance {fitted_c[layer]:.6g}")
    for cut in sorted(platform_vias):
        value = fitted_r.get(cut)
        # a cut with few vias or a fit below zero keeps the platform's value
        if value is None or value <= 0:
            value = platform_vias[cut]
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.6g}")
    lines.append(f"set_wire_rc -signal -resistance {signal[0]:.6g} -capacitance {signal[1]:.6g}")
    lines.append(f"set_wire_rc -clock -resistance {clock[0]:.6g} -capacitance {clock[1]:.6g}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same layout")
    parser.add_argument("--table", required=True, help="RC table that the stages read")
    parser.add_argument("--platform-rc", help="platform RC table, for via values the fit can't give")
    parser.add_argument("--write", help="fitted table to write")
    parser.add_argument("--source", default="the routed design", help="layout named in the fitted table")
    parser.add_argument("--fit-only", action="store_true", help="write the fitted table whatever the table in use gives")
    parser.add_argument("--table-name", help="the committed table that the table in use was made from")
    parser.add_argument("--clock-resistance-only", action="store_true",
                        help="write the table in use with only the clock wires' resistance taken from the fit")
    args = parser.parse_args()
    for path in (args.def_file, args.spef, args.table):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    table_layers, table_vias, table_wires = read_table(args.table)
    try:
        nets = read_def(args.def_file, strict=True)
        extracted = read_spef(args.spef, strict=True)
    except ValueError as problem:
        print(f"FAIL inputs: {problem}")
        return 1

    rows, caps, resistances, unmatched = net_rows(nets, extracted)
    if len(rows["SIGNAL"]) < 100:
        print(f"FAIL inputs: {len(rows['SIGNAL'])} routed signal nets matched the extraction")
        return 1
    columns = LAYERS + CUTS
    signal_r, signal_c = fit_layers(rows["SIGNAL"], resistances["SIGNAL"], caps["SIGNAL"])
    totals = np.array(rows["SIGNAL"]).sum(axis=0)
    length_total = totals[:len(LAYERS)].sum()
    print(f"routed signal nets: {len(rows['SIGNAL'])}, {length_total:.0f} um; clock nets: {len(rows['CLOCK'])}"
          + (f"; {unmatched} routed nets missing from the extraction" if unmatched else ""))
    print("layer  share   R table   R fit     error    C table   C fit     error")

    failed = False
    missing = [layer for layer in LAYERS if layer not in table_layers]
    if missing:
        print(f"FAIL table: {args.table} has no set_layer_rc for {' '.join(missing)}")
        failed = True
    for index, layer in enumerate(LAYERS):
        share = totals[index] / length_total
        fitted = (signal_r[layer], signal_c[layer])
        if layer in missing:
            continue
        if fitted[0] is None or fitted[1] is None:
            print(f"FAIL {layer}: no routed length to fit")
            failed = True
            continue
        table = table_layers[layer]
        errors = (error(table[0], fitted[0]), error(table[1], fitted[1]))
        ok = all(abs(e) <= LIMIT for e in errors)
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {layer} {100 * share:5.1f}%  {table[0]:.5f}  {fitted[0]:.5f}  {100 * errors[0]:+6.1f}%"
              f"   {table[1]:.5f}  {fitted[1]:.5f}  {100 * errors[1]:+6.1f}%")

    signal_mean, clock_mean = wire_means(rows, caps, resistances, signal_r, signal_c)
    for kind, mean in (("signal", signal_mean), ("clock", clock_mean)):
        table = wire_values(table_wires, kind, table_layers)
        if mean is None or table is None:
            print(f"FAIL wire {kind}: " + ("no routed clock nets" if mean is None else f"no set_wire_rc -{kind} in {args.table}"))
            failed = True
            continue
        errors = (error(table[0], mean[0]), error(table[1], mean[1]))
        ok = all(abs(e) <= LIMIT for e in errors)
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} wire {kind}: R {table[0]:.5f} against {mean[0]:.5f} ({100 * errors[0]:+.1f}%),"
              f" C {table[1]:.5f} against {mean[1]:.5f} ({100 * errors[1]:+.1f}%)")

    # net by net, with the table in use and with the fitted one
    table_c = [table_layers.get(layer, (0, 0))[1] for layer in LAYERS] + [0.0] * len(CUTS)
    table_r = [table_layers.get(layer, (0, 0))[0] for layer in LAYERS] + [table_vias.get(cut, 0.0) for cut in CUTS]
    fitted_c = [signal_c[c] or 0.0 for c in columns]
    fitted_r = [signal_r[c] or 0.0 for c in columns]
    for label, r_values, c_values in (("table", table_r, table_c), ("fitted", fitted_r, fitted_c)):
        r_bias, r_spread = net_error(rows["SIGNAL"], resistances["SIGNAL"], r_values)
        c_bias, c_spread = net_error(rows["SIGNAL"], caps["SIGNAL"], c_values)
        print(f"nets with the {label} values: R {100 * r_bias:+.1f}% in total, median {100 * r_spread:.1f}% a net;"
              f" C {100 * c_bias:+.1f}% in total, median {100 * c_spread:.1f}% a net")

    if args.write and args.clock_resistance_only:
        if clock_mean is None:
            print("FAIL wire clock: no routed clock nets to fit")
            return 1
        table_r = {layer: table_layers[layer][0] for layer in LAYERS}
        table_r.update(table_vias)
        table_c = {layer: table_layers[layer][1] for layer in LAYERS}
        clock_table = wire_values(table_wires, "clock", table_layers)
        write_table(args.write, table_r, table_c, table_vias, wire_values(table_wires, "signal", table_layers),
                    (clock_mean[0], clock_table[1]), args.source,
                    generator="scripts/check_rc.py (make rc-clock-table)",
                    note=f"the values of {args.table_name or args.table} (unit resistance in kohm/um, capacitance in"
                         " fF/um), but the clock wires' resistance, which is fitted over the routed clock nets")
        print(f"wrote {args.write}")
        return 0
    if args.write:
        platform_vias = read_table(args.platform_rc)[1] if args.platform_rc else table_vias
        write_table(args.write, signal_r, signal_c, platform_vias, signal_mean,
                    clock_mean or signal_mean, args.source)
        print(f"wrote {args.write}")
    return 1 if failed and not args.fit_only else 0


if __name__ == "__main__":
    sys.exit(main())
