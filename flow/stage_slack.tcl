source [file join [file dirname [info script]] common.tcl]

set stage $::env(SLACK_STAGE)
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_db $::env(SLACK_DB)
read_timing $::env(SDC)
if {$stage ne "place"} { set_propagated_clock [all_clocks] } else { set_gate_clock_lead }

# parasitics as the stage itself estimated them
if {$stage eq "grt"} {
    set_layers
    scale_layer_rc $flow(grt_wire_scale)
    read_guides $::env(SLACK_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# worst slack of every endpoint, setup at the slow corner and hold at the fast one
set out [open $::env(SLACK_OUT) w]
foreach {side corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [join [list $side [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]] \t]
    }
}
close $out
