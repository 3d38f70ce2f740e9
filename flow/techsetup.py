#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import sys

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeram_256x64", "fakeregfile_64x64"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# cells that this flow never places
NO_PLACE = [
    "DFFHQx4_ASAP7*",
    "DFFLQ*_ASAP7*",
    "DFFASRHQN*_ASAP7*",
    "DHL*_ASAP7*",
    "DLL*_ASAP7*",
    "SDFL*_ASAP7*",
    "TAPCELL*_ASAP7*",
    "FILLER*_ASAP7*",
    "DECAP*_ASAP7*",
]

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# setup margins in ps, by stage, above the optimism that the slack correlation measured on the
# 500 worst endpoints
MARGINS = {"place": 50, "cts": 30, "grt": 15}
HOLD_MARGIN = 10

CLOCK_BUFFER = "BUFx12f_ASAP7_75t_L"
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_L"
CLOCK_DELAY_BUFFER = "BUFx4_ASAP7_75t_L"

# fillers of every threshold, since each implant row needs its own
FILLERS = [f"FILLER{size}_ASAP7_75t_{tag}" for tag in ("R", "L", "SL") for size in ("", "xp5")]


def fail(text):
    print(f"techsetup: {text}", file=sys.stderr)
    sys.exit(1)


def make_words(path, name):
    words = []
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*export\s+{name}\s*(\+?=|\?=)\s*(.*)", line)
            if match:
                words = (words if match.group(1) == "+=" else []) + match.group(2).split()
    return words


def lib_file(platform, group, vt, corner):
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")
    found = sorted(f for f in glob.glob(pattern) if "_ccs_" not in f)
    if not found:
        fail(f"no Liberty for {group} {vt} {corner}")
    # the 211120 views are the ones the platform itself reads
    return found[0]


def lib_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def buffer_order(cell):
    match = re.match(r"BUFx(\d+)(\w*?)_ASAP7_75t_(\w+)$", cell)
    if not match:
        fail(f"buffer {cell} has no drive in its name")
    return int(match.group(1)), match.group(2), "RL".index(match.group(3)), cell


def read_rc(path):
    layers, vias, wires = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_wire_rc":
                kind = words[1].lstrip("-")
                options = dict(zip(words[2::2], words[3::2]))
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options.get("-capacitance", 0)))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
    return layers, vias, wires


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--rc-table", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "layer_rc_fitted.tcl"),
                        help="unit R and C of the layers, fitted to extraction")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=PS",
                        help="a configuration's own setup margin of a stage, in place of the default")
    args = parser.parse_args()
    margins = dict(MARGINS)
    for item in args.margin:
        stage, _, value = item.partition("=")
        if stage not in list(MARGINS) + ["hold"] or not value.replace(".", "", 1).isdigit():
            fail(f"margin {item} is not STAGE=PS with a stage of {' '.join(MARGINS)} hold")
        margins[stage] = float(value) if "." in value else int(value)
    hold_margin = margins.pop("hold", HOLD_MARGIN)
    platform = args.platform
    config = os.path.join(platform, "config.mk")
    if not os.path.isfile(config):
        fail(f"no platform at {platform}")
    os.makedirs(args.out, exist_ok=True)

    platform_dont_use = make_words(config, "DONT_USE_CELLS")
    if not platform_dont_use:
        fail("platform names no DONT_USE_CELLS")
    dont_use = platform_dont_use + [p for p in NO_PLACE if p not in platform_dont_use]
    synth_dont_use = dont_use + ["*_ASAP7_75t_SL"]

    libs = {}
    for corner_name, corner in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        libs[corner_name] = [lib_file(platform, group, vt, corner) for vt in VTS for group in LIB_GROUPS]
    macro_libs = [os.path.join(platform, "lib", "NLDM", f"{m}.lib") for m in MACROS]
    macro_lefs = [os.path.join(platform, "lef", f"{m}.lef") for m in MACROS]
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VTS.values()]
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VTS.values()]
    klayout_tech = os.path.join(platform, "KLayout", "asap7.lyt")
    rc_rules = os.path.join(platform, "rcx_patterns.rules")
    for path in macro_libs + macro_lefs + cell_lefs + cell_gds + [tech_lef, klayout_tech, rc_rules]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # the platform's table is up to 55% off extraction, so the stages read the one fitted to it
    if not os.path.isfile(args.rc_table):
        fail(f"no RC table {args.rc_table}")
    layers, vias, wires = read_rc(args.rc_table)
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    missing += [f"set_wire_rc -{kind}" for kind in ("signal", "clock") if kind not in wires]
    if missing:
        fail(f"{args.rc_table} lacks {' '.join(missing)}")
    platform_vias = read_rc(os.path.join(platform, "setRC.tcl"))[1]
    vias = {**platform_vias, **vias}

    twins = {}
    for tag in VTS.values():
        for plain, scan in SCAN_TWINS.items():
            twins[f"{plain}_ASAP7_75t_{tag}"] = f"{scan}_ASAP7_75t_{tag}"

    # The tree builder gets one buffer, which also drives the leaves and the macro clock pins, with
    # the root buffer at the head of each tree and the delay buffer in the cfg_clk chain.
    # Hold repair picks from every RVT and LVT buffer off the don't-use list, so the hold list
    # names those, weakest first and RVT ahead of LVT.
    cts_buffers = [CLOCK_BUFFER]
    hold_buffers = sorted(
        (cell for vt in ("RVT", "LVT") for cell in lib_cells(lib_file(platform, "INVBUF", vt, "SS"))
         if cell.startswith("BUF") and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use)),
        key=buffer_order)
    clock_cells = lib_cells(lib_file(platform, "INVBUF", "LVT", "SS"))
    if any(cell not in clock_cells for cell in (CLOCK_BUFFER, CLOCK_ROOT_BUFFER, CLOCK_DELAY_BUFFER)) or not hold_buffers:
        fail("the LVT INVBUF Liberty lacks a clock-tree buffer, or no hold buffer is left")
    macro_sizes = {m: lef_size(lef, m) for m, lef in zip(MACROS, macro_lefs)}

    setup = {
        "platform": platform,
        "tech_lef": tech_lef,
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "cell_gds": cell_gds,
        "klayout_tech": klayout_tech,
        "rc_rules": rc_rules,
        "libs_slow": libs["slow"],
        "libs_fast": libs["fast"],
        "libs_typical": libs["typical"],
        "libs_synth": [lib_file(platform, group, vt, "SS") for vt in ("RVT", "LVT") for group in LIB_GROUPS],
        "macro_libs": macro_libs,
        "macro_sizes": macro_sizes,
        "site": "asap7sc7p5t",
        "row_height": 0.27,
        "site_width": 0.054,
        "tap_cell": "TAPCELL_ASAP7_75t_R",
        "tie_high": "TIEHIx1_ASAP7_75t_R",
        "tie_low": "TIELOx1_ASAP7_75t_R",
        "slvt": "*_ASAP7_75t_SL",
        "dont_use": dont_use,
        "synth_dont_use": synth_dont_use,
        "cts_buffers": cts_buffers,
        "cts_root_buffer": CLOCK_ROOT_BUFFER,
        "clock_delay_buffer": CLOCK_DELAY_BUFFER,
        "hold_buffers": hold_buffers,
        "fillers": FILLERS,
        "scan_twins": twins,
        "margins_ps": margins,
        "hold_margin_ps": hold_margin,
        "layer_rc": {layer: layers[layer] for layer in SIGNAL_LAYERS},
        "via_rc": vias,
        "wire_rc": wires,
    }
    with open(os.path.join(args.out, "tech.json"), "w") as handle:
        json.dump(setup, handle, indent=1)

    lines = []
    for key in ("platform", "tech_lef", "klayout_tech", "rc_rules", "site", "tap_cell", "tie_high", "tie_low", "slvt", "cts_root_buffer",
                "clock_delay_buffer"):
        lines.append(f"set tech({key}) {setup[key]}")
    for key in ("row_height", "site_width", "hold_margin_ps"):
        lines.append(f"set tech({key}) {setup[key]}")
    for key in ("cell_lefs", "macro_lefs", "cell_gds", "libs_slow", "libs_typical", "libs_fast", "libs_synth", "macro_libs",
                "dont_use", "synth_dont_use", "cts_buffers", "hold_buffers", "fillers"):
        lines.append(f"set tech({key}) {tcl_list(setup[key])}")
    lines.append("set tech(scan_twins) " + tcl_list(f"{a} {b}" for a, b in twins.items()))
    lines.append("set tech(macro_sizes) " + tcl_list(f"{m} {{{w} {h}}}" for m, (w, h) in macro_sizes.items()))
    for stage, value in margins.items():
        lines.append(f"set tech(margin_{stage}) {value}")
    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    rc = []
    for layer in SIGNAL_LAYERS:
        resistance, capacitance = layers[layer]
        rc.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for via, resistance in sorted(vias.items()):
        rc.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        rc.append(f"set_wire_rc -{kind} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    with open(os.path.join(args.out, "rc.tcl"), "w") as handle:
        handle.write("\n".join(rc) + "\n")

    print(f"techsetup: {len(dont_use)} don't-use patterns, {len(twins)} scan twins, RC for {' '.join(SIGNAL_LAYERS)}"
          f" from {os.path.basename(args.rc_table)}")


if __name__ == "__main__":
    main()
