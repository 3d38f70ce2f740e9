# the base's outline, which the ECO keeps, and then the rest of the base's settings
set flow(die) {223.344 111.780}
source [file join [file dirname [info script]] kernite_rqt.tcl]
