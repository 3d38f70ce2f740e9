source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage eco $::env(SDC)
set_propagated_clock [all_clocks]

# fillers in every gap of the rows
filler_placement $tech(fillers)
global_connect
check_placement

set final $build/final
file mkdir $final
write_db $final/kernite_rqt.odb
write_def $final/kernite_rqt.def
write_verilog -remove_cells [list $tech(tap_cell) {*}$tech(fillers)] $final/kernite_rqt.v

# router check of the finished wiring
check_routed_wiring $build/reports/final_drc.rpt

extract_routed_parasitics
report_stage final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/final_hold_paths.txt
report_clock_skew
