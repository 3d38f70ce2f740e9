source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage eco $::env(SDC)
set_propagated_clock [all_clocks]

# fillers in every gap of the rows
filler_placement $tech(fillers)
global_connect
check_placement

set filled $build/filled
file mkdir $filled
write_db $filled/kernite_rqt.odb
write_def $filled/kernite_rqt.def
write_verilog -remove_cells [list $tech(tap_cell) {*}$tech(fillers)] $filled/kernite_rqt.v

# router check of the filled wiring
check_routed_wiring $build/reports/filled_drc.rpt

extract_routed_parasitics
report_stage filled
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/filled_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/filled_hold_paths.txt
report_clock_skew
