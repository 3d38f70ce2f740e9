source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage cts $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
scale_layer_rc $flow(grt_wire_scale)

# first route, judged before any repair
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_unrepaired

# repair on the global routes
global_route -start_incremental
if {[llength $flow(grt_repair_dont_use)]} {
    set_dont_use [get_lib_cells $flow(grt_repair_dont_use)]
    repair_design
    unset_dont_use [get_lib_cells $flow(grt_repair_dont_use)]
    set_dont_use $tech(dont_use)
    set_dont_use [get_lib_cells $tech(slvt)]
} else {
    repair_design
}
repair_setup $tech(margin_grt) grt
repair_timing -hold -hold_margin $tech(hold_margin_ps)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt

# antennas
if {[check_antennas -report_file $build/reports/grt_antennas.rpt] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $build/reports/grt_antennas_repaired.rpt
}

check_placement
estimate_parasitics -global_routing
report_stage grt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/grt_hold_paths.txt
write_guides $build/grt.guide
save_stage grt
