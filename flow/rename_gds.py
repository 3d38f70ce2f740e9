import sys

import pya

# run as: klayout -zz -r flow/rename_gds.py -rd in_file=G -rd out_file=G2 -rd top_name=NAME
layout = pya.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"rename_gds: {in_file} has {len(tops)} top cells, not one")
    sys.exit(1)
top = tops[0]
if top.name != top_name:
    if layout.has_cell(top_name):
        print(f"rename_gds: {in_file} already holds a cell named {top_name}")
        sys.exit(1)
    layout.rename_cell(top.cell_index(), top_name)
layout.write(out_file)
print(f"rename_gds: {out_file}, top cell {top_name}, {layout.cells()} cells")
