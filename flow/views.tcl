source [file join [file dirname [info script]] common.tcl]

read_db $build/final/kernite_rqt.odb

set views $build/views
file mkdir $views
set cell $::env(VIEW_CELL)
write_abstract_lef -bloat_occupied_layers $views/$cell.lef
write_verilog -remove_cells [list $tech(tap_cell) {*}$tech(fillers)] $views/$cell.v
write_def $views/$cell.def

# the layout's design is the RTL top; the views carry the configuration's cell name
rename_design_in $views/$cell.lef {^(MACRO|END) kernite_rqt$} "\\1 $cell"
rename_design_in $views/$cell.v {^module kernite_rqt\M} "module $cell"
rename_design_in $views/$cell.def {^DESIGN kernite_rqt ;} "DESIGN $cell ;"
