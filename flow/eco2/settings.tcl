# ECO 2, ERROR bit 3, on the spare cells of the production base

# names of the patch's nets
set eco(prefix) eco2_

# the spare flip-flop's master, for the new registers
set eco(flop_master) SDFHx1_ASAP7_75t_R

# base nets of more loads than this do not draw the spares that they feed towards their driver
set eco(place_fanout) 8

# the spare taken for each master: 0 is the nearest free one to the places that the gate connects,
# 1 the next, and so on
set eco(choice) {}

# Mapping window, ps. The patch's inputs arrive as the base's routed timing gives them, a new
# register's output at about the clock's latency and its clock-to-output delay after the edge, and
# a new register's input is needed by about one core period after it.
set eco(timing_window) 2000
set eco(register_arrival) 350
set eco(register_required) 1100

# hold at FF, before routing, that a new register's data must have, and the spare buffers that may
# be put before its D to reach it
set eco(hold_target) 10.0
set eco(hold_buffer) BUFx2_ASAP7_75t_R
set eco(hold_buffers) 2
