# the derivative at four samples per cycle: outline by the plan's rule from its first synthesis
# (63,070 cells, 10,001 registers), fixed there
set flow(die) {232.416 116.370}

# the global routes' estimate read the signal nets' capacitance 8.9% above the sign-off extraction
# on layout L5, and the slack of four endpoints up to 27.8 ps low, so it is scaled by 1 / 1.089
set flow(grt_wire_scale) 0.918

# after placement the setup repair mends the paths under its margin a few cells at a time: sizing the
# whole netlist again for area at the clock tree and global routes took back up to 80 ps that
# placement had bought (L7b), which no placement margin can cover
set flow(repair_few_cells) {cts grt}
