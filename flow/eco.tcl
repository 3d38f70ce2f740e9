source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage route $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
extract_routed_parasitics

# scripted fixes, one file each in name order, on the routed design
set fixes [lsort [glob -nocomplain -directory $flow_dir/eco *.tcl]]
foreach fix $fixes {
    puts "eco: [file tail $fix]"
    source $fix
}

# slack lost in routing is won back on the extracted wires
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps after routing" $setup $hold]
if {$setup < 0 || $hold < 0} {
    repair_routed_design $build/reports/eco_drc.rpt
} elseif {[llength $fixes]} {
    detailed_route -output_drc $build/reports/eco_drc.rpt
}

save_stage eco

extract_routed_parasitics
report_stage eco
