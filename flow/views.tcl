source [file join [file dirname [info script]] common.tcl]

read_db $build/final/kernite_rqt.odb

set views $build/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/kernite_rqt.lef
write_verilog -remove_cells [list $tech(tap_cell) {*}$tech(fillers)] $views/kernite_rqt.v
