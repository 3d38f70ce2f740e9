# the speed grade at 1.2 GHz starts from the derivative's settings: its outline, the global routes'
# scale and the few-cell repair after placement, each measured again on the grade's own layout
source [file join [file dirname [info script]] kernite_rqt_8k.tcl]

# SLVT only by the counted swap on the cones under the margin, up to 22% of the cells at the end,
# which leaves room under the specification's 25% for later ECOs. Placement takes at most 16%, so
# that the swaps after the tree can reach the few cones that still fail there.
set flow(slvt_budget) {place 0.16 cts 0.20 grt 0.22}

# The capture cone of error_ctu from cfg_rst_n keeps 333 ps inside the block. Its registers take
# cfg_rst_n, so they are port registers, and their clock must arrive within 5% of the period of
# the clock's mean (sign-off's port skew): the two late buffers of layouts L1 to L4 (67 ps) broke
# that, and hold repair had put back 57 ps of buffers on the path. The cone is closed by repair
# and the SLVT swap alone.

# clock gates of at most 64 registers each, beside them, so the tree below each gate is shallow
# and its clock arrives close to its registers'
set flow(gate_registers) 64

# the derivative's pins, each where its signed-off layout has it, so the grade is pin-compatible
set flow(pin_table) flow/config/kernite_rqt_8k_1200_pins.txt

# The bands keep the derivative's edges, so the macros and with them the supply straps, which end
# where the macros let them, stay where the derivative has them. By the grade's own areas the
# transpose band would move 0.4 um east, which shortened one M9 strap of each net by 31 nm and made
# the supply pins differ from the derivative's.
set flow(band_edges) {2.160 46.475 98.392 131.312 195.087 230.256}
