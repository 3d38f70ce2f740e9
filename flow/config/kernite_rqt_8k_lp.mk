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
