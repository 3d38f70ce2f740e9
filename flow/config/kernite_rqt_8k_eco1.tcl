# the base's outline, which the ECO keeps, and then the rest of the base's settings
set flow(die) {232.416 116.370}
source [file join [file dirname [info script]] kernite_rqt_8k.tcl]
