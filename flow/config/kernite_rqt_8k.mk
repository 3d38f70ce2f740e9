# the derivative: four samples per cycle, set by the define that its design description gives
BUILD_DIR := build/flow_8k
CHECK_DIR := build/checks_8k
DESIGN := designs/kernite_rqt_8k.json
DEFINES := KERNITE_SAMPLES_PER_CYCLE=4
VIEW_CELL := kernite_rqt_8k
RC_TABLE := flow/layer_rc_fitted_8k.tcl
# Margins, from make check-slack against sign-off (runs/margins_8k.rst): placement's optimism was
# 71.9 ps on layout L5. With the global routes' estimate scaled, the repair there no longer kept the
# slack that the estimate's pessimism had held, so global routing keeps 30 ps, and hold optimism of
# 12.1 ps at the clock tree on L7 asks for a hold margin of 15 ps.
MARGINS := place=80 grt=30 hold=15
