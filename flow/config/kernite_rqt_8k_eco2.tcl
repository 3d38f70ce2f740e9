# the base's settings, whose outline, pins and spares the ECO keeps
source [file join [file dirname [info script]] kernite_rqt_8k_spares.tcl]

# the base's pins, held to the derivative's signed-off layout as the base's are
set flow(pin_table) flow/config/kernite_rqt_8k_1200_pins.txt
