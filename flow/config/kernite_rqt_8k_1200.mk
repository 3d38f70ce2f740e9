# the speed grade at 1.2 GHz: the derivative with ECO 1 (the patched sources at four samples per
# cycle, as kernite_rqt_8k_eco1 builds them), synthesized afresh and laid out again at 833 ps
include flow/config/kernite_rqt_8k.mk
PATCHED := eco1
CORE_PERIOD := 833
BUILD_DIR := build/flow_8k_1200
CHECK_DIR := build/checks_8k_1200
DESIGN := designs/kernite_rqt_8k_1200.json
VIEW_CELL := kernite_rqt_8k_1200
# its own RC table, the mean of the fits of its layouts B, L2, L3 and L4: the derivative's read the
# clock wires' resistance 5.4% above the extraction of the grade's layout L3, and the mean of B, L2
# and L3 read L4's M6 capacitance 5.7% low (runs/grade_layout.rst)
RC_TABLE := flow/layer_rc_fitted_8k_1200.tcl
# Synthesized at 833 ps, the netlist held 10,706 um2 of cells at scan-twin size (56.5% of the
# core against the floorplan check's 53.5%), so the grade keeps the structure of a synthesis at
# 1,000 ps and buys its slack after the floorplan by sizing, buffering and Vt.
SYNTH_PERIOD := 1000
# the grade's abstract must equal the derivative's apart from its name
SAME_ABSTRACT := build/flow_8k/views/kernite_rqt_8k.lef
# the derivative's signed-off layout, whose pins the grade keeps
PINS_REFERENCE := build/flow_8k/final/kernite_rqt.def
