# the derivative: four samples per cycle, set by the define that its design description gives
BUILD_DIR := build/flow_8k
CHECK_DIR := build/checks_8k
DESIGN := designs/kernite_rqt_8k.json
DEFINES := KERNITE_SAMPLES_PER_CYCLE=4
VIEW_CELL := kernite_rqt_8k
RC_TABLE := flow/layer_rc_fitted_8k.tcl
# placement's optimism over sign-off was 71.9 ps on layout L5 (make check-slack), beyond the default 50 ps.
# With the global routes' estimate scaled (flow/config/kernite_rqt_8k.tcl), the 15 ps of pessimism that
# it held on average no longer kept slack in hand: on L6 the repair at global routing sized 2,727 cells
# down and swapped 5,724 to slower thresholds, and placement's optimism rose to 149 ps. That slack is
# kept as global routing's margin instead.
MARGINS := place=80 grt=30
