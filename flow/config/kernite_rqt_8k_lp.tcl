# the spare base's settings: outline, band edges, pins, gate copies and the spare plan
source [file join [file dirname [info script]] kernite_rqt_8k_spares.tcl]

# Placement times the gates' enables against their clock's lead after the tree, which the speed
# grade measured at 60 to 114 ps on its gate copies (runs/grade_layout.rst).
set flow(gate_clock_lead) 80
