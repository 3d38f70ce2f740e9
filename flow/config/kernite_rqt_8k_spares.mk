# the production base of the derivative: the patched sources of ECO 1 at four samples per cycle,
# synthesized at 1,000 ps and laid out from the floorplan with spare cells for metal-only changes
include flow/config/kernite_rqt_8k.mk
# the derivative's table with the clock wires' resistance of this configuration's own layout (runs/spares_layout.rst, RC table)
RC_TABLE := flow/layer_rc_fitted_8k_spares.tcl
PATCHED := eco1
BUILD_DIR := build/flow_8k_spares
CHECK_DIR := build/checks_8k_spares
DESIGN := designs/kernite_rqt_8k_spares.json
VIEW_CELL := kernite_rqt_8k_spares
# the base's abstract must equal the derivative's apart from its name
SAME_ABSTRACT := build/flow_8k/views/kernite_rqt_8k.lef
# the derivative's signed-off layout, whose pins the base keeps
PINS_REFERENCE := build/flow_8k/final/kernite_rqt.def
