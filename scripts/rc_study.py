#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

from check_rc import (CUTS, LAYERS, LIMIT, error, fit_layers, net_error, net_rows, read_def, read_spef, read_table,
                      wire_means, write_table)

GENERATOR = "scripts/rc_study.py (make rc-study)"


class InputError(Exception):
    pass


def read_layout(name, def_path, spef_path):
    for path in (def_path, spef_path):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    try:
        nets = read_def(def_path, strict=True)
        extracted = read_spef(spef_path, strict=True)
    except (ValueError, IndexError, KeyError) as problem:
        raise InputError(f"{name}: {problem}")
    rows, caps, resistances, unmatched = net_rows(nets, extracted)
    if len(rows["SIGNAL"]) < 100:
        raise InputError(f"{name}: {len(rows['SIGNAL'])} routed signal nets matched the extraction")
    if unmatched:
        raise InputError(f"{name}: {unmatched} routed nets are missing from the extraction")
    return {"name": name, "rows": rows, "caps": caps, "resistances": resistances}


def pooled(layouts):
    rows = {use: sum((layout["rows"][use] for layout in layouts), []) for use in ("SIGNAL", "CLOCK")}
    caps = {use: sum((layout["caps"][use] for layout in layouts), []) for use in ("SIGNAL", "CLOCK")}
    resistances = {use: sum((layout["resistances"][use] for layout in layouts), []) for use in ("SIGNAL", "CLOCK")}
    return rows, caps, resistances


def make_fit(rows, caps, resistances):
    signal_r, signal_c = fit_layers(rows["SIGNAL"], resistances["SIGNAL"], caps["SIGNAL"])
    empty = [layer for layer in LAYERS if signal_r[layer] is None or signal_c[layer] is None]
    if empty:
        raise InputError(f"no routed length to fit on {' '.join(empty)}")
    bad = [layer for layer in LAYERS if not (signal_r[layer] > 0 and signal_c[layer] > 0)]
    if bad:
        raise InputError(f"fit at or below zero on {' '.join(bad)}")
    signal, clock = wire_means(rows, caps, resistances, signal_r, signal_c)
    if clock is None:
        raise InputError("no routed clock nets")
    return {"R": signal_r, "C": signal_c, "signal": signal, "clock": clock}


def standard_errors(rows, values, width):
    # heteroscedastic (HC0) errors, since long nets scatter far more than short ones
    matrix = np.array(rows, dtype=float)[:, :width]
    used = matrix.sum(axis=0) > 0
    matrix = matrix[:, used]
    values = np.array(values, dtype=float)
    solution, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    residuals = values - matrix @ solution
    bread = np.linalg.inv(matrix.T @ matrix)
    covariance = bread @ (matrix.T * residuals ** 2) @ matrix @ bread
    relative = np.sqrt(np.diag(covariance)) / np.abs(solution)
    return dict(zip([column for column, keep in zip(LAYERS + CUTS, used) if keep], relative))


def mean_fit(fits):
    result = {}
    for quantity in ("R", "C"):
        result[quantity] = {}
        for column in LAYERS + CUTS:
            values = [fit[quantity].get(column) for fit in fits]
            result[quantity][column] = float(np.mean(values)) if all(v is not None for v in values) else None
    for kind in ("signal", "clock"):
        if all(kind in fit for fit in fits):
            result[kind] = tuple(float(np.mean([fit[kind][i] for fit in fits])) for i in (0, 1))
    return result


def table_fit(path):
    layers, vias, wires = read_table(path)
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise InputError(f"{path} has no set_layer_rc for {' '.join(missing)}")
    fit = {"R": {layer: layers[layer][0] for layer in LAYERS}, "C": {layer: layers[layer][1] for layer in LAYERS}}
    fit["R"].update({cut: vias.get(cut) for cut in CUTS})
    fit["C"].update(dict.fromkeys(CUTS, 0.0))
    for kind in ("signal", "clock"):
        if kind in wires and "-layer" not in wires[kind]:
            fit[kind] = (float(wires[kind]["-resistance"]), float(wires[kind]["-capacitance"]))
    return fit


def worst(values):
    # ties at the printed resolution go to the positive side, so like tables print alike
    return max(values, key=lambda value: (round(abs(value), 3), value))


def percent(value):
    return f"{100 * value:+.1f}%"


def spread(values):
    return (max(values) - min(values)) / np.mean(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", default=[], metavar=("NAME", "DEF", "SPEF"),
                        help="a routed layout and its extraction")
    parser.add_argument("--earlier", action="append", default=[], metavar="NAME=TABLE",
                        help="fitted table of a layout whose extraction is gone")
    parser.add_argument("--committed", required=True, help="RC table that the stages read")
    parser.add_argument("--platform-rc", help="platform RC table, for via values the fit can't give")
    parser.add_argument("--write", help="folder for the mean and joint tables")
    args = parser.parse_args()

    try:
        if not args.layout:
            raise InputError("no layout given")
        names = [name for name, _, _ in args.layout]
        if len(set(names)) != len(names):
            raise InputError(f"layout names repeat: {' '.join(names)}")
        for path in [args.committed] + ([args.platform_rc] if args.platform_rc else []):
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        layouts = [read_layout(*entry) for entry in args.layout]
        earlier = {}
        for entry in args.earlier:
            name, _, path = entry.rpartition("=")
            name = name or os.path.splitext(os.path.basename(path))[0]
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
            if name in names or name in earlier:
                raise InputError(f"the name {name} is taken twice")
            earlier[name] = table_fit(path)
        committed = table_fit(args.committed)

        separate = {}
        for layout in layouts:
            try:
                separate[layout["name"]] = make_fit(layout["rows"], layout["caps"], layout["resistances"])
            except InputError as problem:
                raise InputError(f"{layout['name']}: {problem}")
        joint = make_fit(*pooled(layouts))
    except InputError as problem:
        print(f"FAIL inputs: {problem}")
        return 1

    mean = mean_fit(list(separate.values()))
    candidates = {"committed": committed, "mean": mean, "joint": joint}
    if earlier:
        candidates["mean, all"] = mean_fit(list(separate.values()) + list(earlier.values()))
    all_fits = {**separate, **earlier}

    for layout in layouts:
        rows = layout["rows"]
        length = np.array(rows["SIGNAL"])[:, :len(LAYERS)].sum()
        print(f"{layout['name']}: {len(rows['SIGNAL'])} routed signal nets, {length:.0f} um; {len(rows['CLOCK'])} clock nets")
    if earlier:
        print(f"earlier fits without extraction: {' '.join(earlier)}")

    # per layer, the fits and the worst error of each candidate over the layouts
    width = max(8, *(len(name) + 1 for name in all_fits))
    for quantity, unit, digits in (("R", "kohm/um", 5), ("C", "fF/um", 4)):
        print()
        print(f"{quantity} ({unit}): separate fits, their spread (max - min over the mean)"
              + (" over the extracted layouts and over all fits" if earlier else "")
              + ", their mean, the joint fit, and the largest standard error of a separate fit")
        print("layer " + "".join(f"{name:>{width}}" for name in all_fits) + "  spread" + ("  all fits" if earlier else "")
              + "      mean     joint  joint/mean  std.err")
        columns = len(LAYERS) + len(CUTS) if quantity == "R" else len(LAYERS)
        standard = [standard_errors(layout["rows"]["SIGNAL"],
                                    (layout["resistances"] if quantity == "R" else layout["caps"])["SIGNAL"], columns)
                    for layout in layouts]
        errors = {}
        for layer in LAYERS:
            values = [fit[quantity][layer] for fit in all_fits.values()]
            measured = [fit[quantity][layer] for fit in separate.values()]
            line = f"{layer:5} " + "".join(f"{value:{width}.{digits}f}" for value in values)
            line += f"  {100 * spread(measured):5.1f}%" + (f"  {100 * spread(values):7.1f}%" if earlier else "")
            line += f"  {mean[quantity][layer]:8.{digits}f}  {joint[quantity][layer]:8.{digits}f}"
            line += f"  {percent(error(joint[quantity][layer], mean[quantity][layer])):>10}"
            line += f"  {100 * max(errors_of[layer] for errors_of in standard):6.2f}%"
            print(line)
            for name, candidate in candidates.items():
                errors[name, layer] = {fit_name: error(candidate[quantity][layer], fit[quantity][layer])
                                       for fit_name, fit in all_fits.items()}

        print(f"{quantity}: worst error of each candidate against the layouts' own fits" +
              (" (extracted / with the earlier fits)" if earlier else ""))
        print("layer " + "".join(f"{name:>19}" for name in candidates))
        for layer in LAYERS:
            line = f"{layer:5} "
            for name in candidates:
                found = errors[name, layer]
                text = percent(worst([found[layout] for layout in separate]))
                if earlier:
                    text += " / " + percent(worst(found.values()))
                line += f"{text:>19}"
            print(line)

    # candidate by layout: the per-layer check and the nets' own error
    print()
    print(f"each candidate against each layout: worst layer error (limit {100 * LIMIT:g}%), and the nets' error"
          " in total and the median a net")
    for name, candidate in candidates.items():
        for layout in layouts:
            fit = separate[layout["name"]]
            layer_errors = [error(candidate[q][layer], fit[q][layer]) for q in ("R", "C") for layer in LAYERS]
            beyond = sum(abs(e) > LIMIT for e in layer_errors)
            r_values = [candidate["R"][column] or 0.0 for column in LAYERS + CUTS]
            c_values = [candidate["C"][column] or 0.0 for column in LAYERS + CUTS]
            rows = layout["rows"]["SIGNAL"]
            r_bias, r_median = net_error(rows, layout["resistances"]["SIGNAL"], r_values)
            c_bias, c_median = net_error(rows, layout["caps"]["SIGNAL"], c_values)
            print(f"{name:>10} on {layout['name']}: worst {percent(worst(layer_errors))}, {beyond} of {len(layer_errors)}"
                  f" beyond; nets R {percent(r_bias)} total, {100 * r_median:.1f}% median;"
                  f" C {percent(c_bias)} total, {100 * c_median:.1f}% median")

    # every fit on every layout's nets, which shows how much of the split the nets can see
    print()
    print("every fit on each layout's nets: C in total and the median a net")
    for fit_name, fit in all_fits.items():
        c_values = [fit["C"][column] or 0.0 for column in LAYERS + CUTS]
        parts = []
        for layout in layouts:
            c_bias, c_median = net_error(layout["rows"]["SIGNAL"], layout["caps"]["SIGNAL"], c_values)
            parts.append(f"{layout['name']} {percent(c_bias)}, {100 * c_median:.1f}%")
        print(f"{fit_name:>{width}}: " + "; ".join(parts))

    # a layout left out of the fits, against the tables made from the others
    if len(layouts) > 2:
        print()
        print("each layout against the mean and joint fits of the others: worst layer error, C nets' total")
        for layout in layouts:
            others = [other for other in layouts if other is not layout]
            tables = {"mean": mean_fit([separate[other["name"]] for other in others]), "joint": make_fit(*pooled(others))}
            fit = separate[layout["name"]]
            parts = []
            for name, table in tables.items():
                layer_errors = [error(table[q][layer], fit[q][layer]) for q in ("R", "C") for layer in LAYERS]
                c_bias, _ = net_error(layout["rows"]["SIGNAL"], layout["caps"]["SIGNAL"],
                                      [table["C"][column] or 0.0 for column in LAYERS + CUTS])
                parts.append(f"{name} {percent(worst(layer_errors))}, C {percent(c_bias)}")
            print(f"{layout['name']}: " + "; ".join(parts))

    if args.write:
        os.makedirs(args.write, exist_ok=True)
        platform_vias = read_table(args.platform_rc)[1] if args.platform_rc else {}
        source = " ".join(separate)
        for name, table in (("mean", mean), ("joint", joint)):
            path = os.path.join(args.write, f"layer_rc_{name}.tcl")
            write_table(path, table["R"], table["C"], platform_vias, table["signal"], table["clock"], source,
                        generator=f"{GENERATOR}, the {name} fit,")
            print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
