# setup paths to the endpoints in END_PATTERNS at one stage, timed as flow/stage_slack.tcl times it
# (SLACK_STAGE, SLACK_DB, SLACK_GUIDES), for a study of what a later stage adds to them
source [file join [file dirname [info script]] common.tcl]
set stage $::env(SLACK_STAGE)
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_db $::env(SLACK_DB)
read_timing $::env(SDC)
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
if {$stage eq "grt"} {
    set_layers
    scale_layer_rc $flow(grt_wire_scale)
    read_guides $::env(SLACK_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
foreach pattern $::env(END_PATTERNS) {
    report_checks -path_delay max -scenes slow -to [get_pins -hierarchical $pattern] -format full_clock_expanded -fields {fanout} -digits 1
}
