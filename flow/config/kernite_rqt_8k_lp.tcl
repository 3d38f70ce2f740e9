# the spare base's settings: outline, band edges, repair, gate copies and the spare plan
source [file join [file dirname [info script]] kernite_rqt_8k_spares.tcl]

# the make file reads these two from this file's own lines
set flow(pin_table) flow/config/kernite_rqt_8k_1200_pins.txt
set flow(gate_registers) 64

# Placement times the gates' enables against their clock's lead after the tree, which the speed
# grade measured at 60 to 114 ps on its gate copies (runs/grade_layout.rst).
set flow(gate_clock_lead) 80
