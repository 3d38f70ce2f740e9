# the derivative at four samples per cycle: outline by the plan's rule from its first synthesis
# (63,070 cells, 10,001 registers), fixed there
set flow(die) {232.416 116.370}
