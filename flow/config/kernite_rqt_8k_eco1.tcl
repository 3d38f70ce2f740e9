# the base's settings, so the ECO sees the outline and bands of the layout that it changes
source [file join [file dirname [info script]] kernite_rqt_8k.tcl]
