# release 1.0: two samples per cycle, the RTL's default
BUILD_DIR := build/flow
CHECK_DIR := build/checks
DESIGN := design.json
DEFINES :=
VIEW_CELL := kernite_rqt
RC_TABLE := flow/layer_rc_fitted.tcl
MARGINS :=
