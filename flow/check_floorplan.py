#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out"}
SPARE_NAME = re.compile(r"spare_\d+_")


def read_settings(paths):
    """The flow's settings and then the configuration's, which may replace them."""
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    """Settings in the order of the file; a configuration that sources another configuration's
    file beside it (source [file join [file dirname [info script]] NAME.tcl]) takes that file's
    settings at that line, as the flow does."""
    text = open(path).read()
    pattern = (r"^set flow\((\w+)\)\s+(\{.*?\}|\S+)"
               r"|^source \[file join \[file dirname \[info script\]\] (\S+?\.tcl)\]")
    for match in re.finditer(pattern, text, re.M | re.S):
        if match.group(3):
            included = os.path.join(os.path.dirname(path), match.group(3))
            if not os.path.isfile(included):
                raise SystemExit(f"FAIL inputs: {path} sources {included}, which is missing")
            read_settings_file(included, settings)
            continue
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in ("VDD", "VSS"):
                pins[macro].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[words[1]] = (words[2], location)
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
        }
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and rect:
            blockages.append(("SOFT" in item, [int(v) / units for v in rect.groups()]))
    special_layers = set()
    for item in statements(text, "SPECIALNETS"):
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", item)[1:]:
            # one point places a via; patches that fill out a via stack count with the stack
            if segment.count("(") >= 2 and "DRCFILL" not in segment:
                special_layers.add(segment.split()[0])
    nets = {}
    net_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", item):
            net_layers.add(match.group(1))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "nets": nets, "net_layers": net_layers}


def unescape(name):
    return name.replace("\\", "")


def read_pending(path):
    """Keys of the project's own open items, as signoff/pending lists them."""
    if not os.path.isfile(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


class Checks:
    def __init__(self, pending=()):
        self.failed = 0
        self.open = 0
        self.pending = set(pending)

    # a miss listed in signoff/pending stays printed as OPEN; a listed item that passes is a fault of the list
    def report(self, ok, name, detail):
        key = "floorplan_" + name.replace(" ", "_").replace("-", "_")
        if key in self.pending and not ok:
            print(f"OPEN {name}: {detail} (listed in signoff/pending as {key})")
            self.open += 1
            return
        if key in self.pending:
            print(f"FAIL {name}: passes, but signoff/pending still lists {key}")
            self.failed += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def oriented_box(master_size, location):
    width, height = master_size
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(pin_x, width, orient):
    # the side the signal pins face once the macro is placed
    west = pin_x < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF right after the scan swap, for the utilization at floorplan")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    parser.add_argument("--config", default=os.environ.get("CONFIG", "kernite_rqt"),
                        help="the configuration, whose flow/config/NAME.tcl holds its outline")
    parser.add_argument("--tech", help="tech.json of the technology set-up")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))
    args = parser.parse_args()
    build = os.path.dirname(os.path.abspath(args.def_file))
    floorplan_def = args.floorplan or os.path.join(build, "scan_swap.def")
    tech_file = args.tech or os.path.join(build, "tech", "tech.json")
    config_settings = os.path.join(os.path.dirname(os.path.abspath(args.settings)), "config", f"{args.config}.tcl")
    for path in (args.def_file, floorplan_def, args.settings, config_settings, tech_file):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    settings = read_settings([args.settings, config_settings])
    print(f"configuration {args.config}")
    tech = json.load(open(tech_file))
    sizes, lef_pins = read_lef_sizes(tech["cell_lefs"] + tech["macro_lefs"])
    placed = read_def(args.def_file)
    checks = Checks(read_pending(args.pending))
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    # outline fixed at the RTL freeze
    fixed = [float(value) for value in settings["die"]]
    checks.report(die[0] == 0 and die[1] == 0 and abs(die_width - fixed[0]) < 0.001 and abs(die_height - fixed[1]) < 0.001,
                  "die outline", f"die {die_width:.3f} x {die_height:.3f} um against the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")

    # aspect ratio
    aspect = die_width / die_height
    target = float(settings["aspect"])
    checks.report(abs(aspect / target - 1) <= 0.02, "aspect ratio",
                  f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f} against {target:g} within 2%")

    # utilization at floorplan, cells after the scan swap and macros over the core
    swapped = read_def(floorplan_def)
    cell_area = macro_area = 0.0
    unknown = set()
    for name, (master, _) in swapped["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in tech["macro_sizes"]:
            macro_area += area
        else:
            cell_area += area
    # spare cells are placed after global placement, so they are read from the placed design and
    # count as if they had been there from the floorplan
    spare_area = 0.0
    spare_count = 0
    for name, (master, _) in placed["components"].items():
        if not SPARE_NAME.match(name) or name in swapped["components"]:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        spare_area += sizes[master][0] * sizes[master][1]
        spare_count += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + spare_area + macro_area) / core_area
    wanted = float(settings["utilization"])
    checks.report(not unknown and utilization <= wanted + 0.005, "utilization at floorplan",
                  f"{100 * utilization:.2f}% ({cell_area:.0f} um2 cells, {spare_area:.1f} um2 of {spare_count} spare cells, "
                  f"{macro_area:.0f} um2 macros, core {core_area:.0f} um2) against at most {100 * wanted:.0f}% plus 0.5"
                  + (f"; no size for {sorted(unknown)[:3]}" if unknown else ""))

    # pin sides
    pins = placed["pins"]
    groups = {"west": settings["pins_west"], "east": settings["pins_east"], "south": settings["pins_south"]}
    wrong = []
    counted = 0
    for side, patterns in groups.items():
        for name, pin in pins.items():
            if pin["use"] != "SIGNAL" or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            counted += 1
            if pin["at"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["at"]
            found = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                     "south": abs(y - die[1]) < 0.5}[side]
            if not found:
                wrong.append(f"{name} at ({x:.2f}, {y:.2f}) not on the {side} edge")
    missing = [n for n, p in pins.items() if p["use"] == "SIGNAL" and not any(
        fnmatch.fnmatchcase(n, pat) for patterns in groups.values() for pat in patterns)]
    checks.report(not wrong and not missing, "pin sides",
                  f"{counted} pins checked" + (f"; {wrong[:4]}" if wrong else "") + (f"; no side for {missing[:4]}" if missing else ""))
    clock = pins.get("clk", {}).get("at")
    middle = (die[0] + die[2]) / 2
    checks.report(clock is not None and abs(clock[0] - middle) <= 1.0 and abs(clock[1] - die[1]) < 0.5,
                  "clk pin", f"at {clock} against the middle of the south edge ({middle:.2f}, {die[1]:.2f})")

    # macros: orientation by pin side, flush with the core edge they touch, keep-outs
    components = placed["components"]
    table = settings["macros"]
    halo = float(settings["macro_halo"])
    room = float(settings["hold_room"])
    macro_boxes = {}
    facing_wrong, flush_wrong, keepout_wrong = [], [], []
    for index in range(0, len(table), 4):
        name, band, edge, facing = table[index:index + 4]
        entry = components.get(name) or components.get(name.replace("[", "\\[").replace("]", "\\]"))
        if not entry or not entry[1]:
            facing_wrong.append(f"{name} missing or unplaced")
            continue
        master, location = entry
        box = oriented_box(sizes[master], location)
        macro_boxes[name] = box
        pin_x = sum(lef_pins[master]) / len(lef_pins[master])
        side = pin_side(pin_x, sizes[master][0], location[2])
        if side != facing:
            facing_wrong.append(f"{name} {location[2]} faces {side}, wants {facing}")
        for gap in (box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]):
            if 0.05 < gap < 2.0:
                flush_wrong.append(f"{name} {gap:.3f} um from a core edge")
        wanted_x = box[2] + halo if side == "east" else box[0] - halo - room
        blocked = any(soft and abs(rect[0] - wanted_x) < 0.01 and abs(rect[2] - rect[0] - room) < 0.01
                      and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01 for soft, rect in placed["blockages"])
        if not blocked:
            keepout_wrong.append(f"{name} has no hold room of {room} um beside its pins")
    checks.report(not facing_wrong, "macro orientation", f"{len(macro_boxes)} macros" + (f"; {facing_wrong}" if facing_wrong else ""))
    checks.report(not flush_wrong, "macros flush", "no sliver between a macro and the core edge" if not flush_wrong else str(flush_wrong))
    inside = []
    for name, (master, location) in components.items():
        if master in tech["macro_sizes"] or location is None or master not in sizes:
            continue
        box = oriented_box(sizes[master], location)
        for macro, mbox in macro_boxes.items():
            if box[0] < mbox[2] + halo - 1e-3 and box[2] > mbox[0] - halo + 1e-3 and \
               box[1] < mbox[3] + halo - 1e-3 and box[3] > mbox[1] - halo + 1e-3:
                inside.append(f"{unescape(name)} in the halo of {macro}")
    keepout_wrong += inside
    checks.report(not keepout_wrong, "keep-outs", f"halo {halo} um, hold room {room} um"
                  + (f"; {keepout_wrong[:4]} ({len(keepout_wrong)} in all)" if keepout_wrong else ""))

    # routing layers
    low, high = (layer_number(v) for v in settings["signal_layers"])
    supply = set(settings["supply_layers"])
    signal_wrong = sorted({p["layer"] for p in pins.values() if p["use"] == "SIGNAL"
                           and not (low <= (layer_number(p["layer"]) or 0) <= high)}
                          | {l for l in placed["net_layers"] if layer_number(l) and not low <= layer_number(l) <= high})
    supply_layers = {l for l in placed["special_layers"] if layer_number(l)}
    supply_wrong = sorted(supply_layers - supply - {"M1", "M2"})
    checks.report(not signal_wrong, "signal layers", f"pins and wires on M{low} to M{high}" + (f"; found {signal_wrong}" if signal_wrong else ""))
    checks.report(not supply_wrong and supply <= supply_layers, "supply layers",
                  f"rails and mesh on {sorted(supply_layers)}" + (f"; not allowed {supply_wrong}" if supply_wrong else ""))

    # scan chains, walked from each scan_in through buffers to a scan_out
    loads, drivers = {}, {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            key = (unescape(inst), pin)
            if inst == "PIN":
                if pins.get(pin, {}).get("use") == "SIGNAL" and pin.startswith("scan_in"):
                    drivers[net] = key
                else:
                    loads.setdefault(net, []).append(key)
            elif pin in OUTPUT_PINS:
                drivers[net] = key
            else:
                loads.setdefault(net, []).append(key)
    net_of = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            net_of[(unescape(inst), pin)] = net
    masters = {unescape(n): m for n, (m, _) in components.items()}
    scan_masters = set(tech["scan_twins"].values())

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for i, p in placed["nets"].get(net, []):
                if i == "PIN":
                    return p
            driver = drivers.get(net)
            if not driver:
                return None
            cell, pin = driver
            net = net_of.get((cell, "CLK" if masters.get(cell, "").startswith("ICG") else "A"))
        return None

    buffers = re.compile(r"(BUF|HB|INV)")

    def next_loads(net):
        # scan inputs and scan outputs behind a net, through buffers and inverters
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append((inst, pin))
                elif pin == "SI" and masters.get(inst) in scan_masters:
                    found.append((inst, pin))
                elif pin == "A" and buffers.match(masters.get(inst, "")):
                    queue.append(net_of.get((inst, "Y")))
        return found

    chains = {}
    problems = []
    count = int(settings["chains"])
    for chain in range(count):
        net = pins.get(f"scan_in[{chain}]", {}).get("net")
        members = []
        seen = set()
        while True:
            following = next_loads(net)
            if following == [("PIN", f"scan_out[{chain}]")]:
                break
            if len(following) != 1 or following[0][0] == "PIN" or following[0][0] in seen:
                problems.append(f"chain {chain} breaks after {len(members)} flops at {following[:3]}")
                break
            inst = following[0][0]
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "QN"))
        chains[chain] = members
    stitched = sum(len(m) for m in chains.values())
    total_flops = sum(1 for m in masters.values() if m in scan_masters)
    checks.report(not problems and stitched == total_flops, "scan chains",
                  f"{len([c for c in chains.values() if c])} chains, {stitched} of {total_flops} scan flops stitched"
                  + (f"; {problems[:3]}" if problems else ""))
    config = int(settings["config_chain"])
    clocks = {clock_of(inst) for inst in chains.get(config, [])}
    checks.report(bool(chains.get(config)) and clocks == {"cfg_clk"}, "configuration chain",
                  f"chain {config} has {len(chains.get(config, []))} flops on {sorted(c or 'none' for c in clocks)}")
    others = {clock_of(inst) for c in range(count) if c != config for inst in chains.get(c, [])}
    checks.report(others == {"clk"}, "core chains", f"chains 0 to {count - 1} except {config} on {sorted(c or 'none' for c in others)}")
    lengths = [len(chains.get(c, [])) for c in range(count) if c != config]
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = (max(lengths) - min(lengths)) / mean if mean else 1
    limit = float(settings["chain_balance"])
    checks.report(spread <= limit, "chain balance", f"core chains {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
                  f"spread {100 * spread:.1f}% against {100 * limit:.0f}%")

    print(f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} check(s) failed, {checks.open} open")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
