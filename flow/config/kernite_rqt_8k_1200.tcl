# the speed grade at 1.2 GHz starts from the derivative's settings: its outline, the global routes'
# scale and the few-cell repair after placement, each measured again on the grade's own layout
source [file join [file dirname [info script]] kernite_rqt_8k.tcl]

# the derivative's pins, each where its signed-off layout has it, so the grade is pin-compatible
set flow(pin_table) flow/config/kernite_rqt_8k_1200_pins.txt
