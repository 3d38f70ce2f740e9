# the low-power derivative: the ECO 2 sources with the power changes at four samples per cycle,
# synthesized at 1,000 ps and laid out from the floorplan with the spare base's plan and pins
include flow/config/kernite_rqt_8k_spares.mk
PATCHED := lp
BUILD_DIR := build/flow_8k_lp
CHECK_DIR := build/checks_8k_lp
DESIGN := designs/kernite_rqt_8k_lp.json
VIEW_CELL := kernite_rqt_8k_lp
# the spare base's table, fitted on layouts other than this configuration's
RC_TABLE := flow/layer_rc_fitted_8k_spares.tcl
# On layout lp-4 global routing took up to 63 ps from the tree stage's slack on the engines'
# finished_zero paths, 52.1 ps of optimism against the tree stage's margin of 30 ps.
MARGINS := place=80 cts=60 grt=30 hold=15
