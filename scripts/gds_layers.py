import json
import re
import sys

import pya

# run as: klayout -zz -r scripts/gds_layers.py -rd tech_json=T -rd base=B.gds -rd eco=E.gds
# Compares two layouts of one block, the top cell's shapes layer by layer and its placed cells,
# for the mask order of a metal-only change. It prints one row a layer that either layout holds.
setup = json.load(open(tech_json))
technology = open(setup["klayout_tech"]).read()
names = {}
for text in re.findall(r"layer_map\(([^)]*)\)", technology):
    for entry in re.findall(r"'([^']+)'", text):
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name


masters = set()
for lef in setup["cell_lefs"] + setup["macro_lefs"]:
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            masters.add(words[1])


def read(path):
    """The top cell's shapes by layer, with each via placed in it counted on the layers that the
    via draws, and the standard cells and macros placed in it."""
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        entries = {str(shape) for shape in top.shapes(index).each()}
        if entries:
            shapes.setdefault((info.layer, info.datatype), set()).update(entries)
    via_layers = {}
    placed = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        entry = f"{cell.name} {instance.trans}"
        if cell.name in masters:
            placed.add(entry)
            continue
        if cell.name not in via_layers:
            via_layers[cell.name] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                                     for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
        for key in via_layers[cell.name]:
            shapes.setdefault(key, set()).add(entry)
    return shapes, placed


base_shapes, base_placed = read(base)
eco_shapes, eco_placed = read(eco)

print(f"standard cells and macros: {len(base_placed)} in the base, {len(eco_placed)} in the ECO, "
      f"{len(eco_placed - base_placed)} added or moved, {len(base_placed - eco_placed)} removed or moved")
print(f"{'layer':<10} {'gds':<8} {'base':>8} {'eco':>8} {'added':>8} {'removed':>8}  mask")
for key in sorted(set(base_shapes) | set(eco_shapes)):
    before = base_shapes.get(key, set())
    after = eco_shapes.get(key, set())
    added = len(after - before)
    removed = len(before - after)
    label = names.get(key, "")
    changed = "changed" if added or removed else "same"
    print(f"{label:<10} {key[0]}/{key[1]:<5} {len(before):>8} {len(after):>8} {added:>8} {removed:>8}  {changed}")
