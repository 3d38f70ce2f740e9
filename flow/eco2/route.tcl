source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/eco2/settings.tcl

set ::clock_tree_built 1
open_stage eco_edit $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]

proc wire_length {} {
    set total 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr total [$wire getLength] }
    }
    ord::dbu_to_microns $total
}
proc markers {report} {
    if {![file exists $report]} { return 0 }
    set in [open $report]
    set count [regexp -all {bbox = } [read $in]]
    close $in
    return $count
}
set length_before [wire_length]

# the nets that the edit changed lose their wires and are routed again
set in [open $build/eco_nets.txt]
set rerouted [split [string trim [read $in]] \n]
close $in
proc unroute {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "route: net $name is not in the database" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -start_incremental
unroute $rerouted
global_route -end_incremental

# nets of the cells that abut a used spare, a row above and below included
proc neighbour_nets {cells} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set nets [dict create]
    foreach name $cells {
        set box [[$block findInst $name] getBBox]
        set height [$box dy]
        foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry x1 x2 inst
                if {$x2 < [$box xMin] || $x1 > [$box xMax]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
                }
            }
        }
    }
    dict keys $nets
}

# The router leaves nets under dont_touch as they are, the spares' tie nets and the scan enable tree
# among them. It can stop on a pin beside a used spare that has lost its access (DRT-1231), on a net
# that the edit left alone, so the nets around the used spares then lose their wires too and the
# route runs once more. Signal routing stays on M1 to M7, so M8, V8 and M9 keep the base's shapes.
set held [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach net $held { $net setDoNotTouch 0 }
set report $build/reports/eco_route_drc.rpt
if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set in [open $build/eco_cells.txt]
    set around [neighbour_nets [split [string trim [read $in]] \n]]
    close $in
    puts "route: $message, [llength $around] nets around the used spares routed again"
    lappend rerouted {*}$around
    global_route -start_incremental
    unroute $around
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}

# antennas of the rerouted nets
if {[check_antennas -report_file $build/reports/eco_antennas.rpt] > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    check_antennas -report_file $build/reports/eco_antennas_repaired.rpt
}
foreach net $held { $net setDoNotTouch 1 }

# every rerouted net with two pins or more has its wire
set open {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "route: [llength $open] nets have no wire, such as [lrange $open 0 9]" }

save_stage eco

extract_routed_parasitics
report_stage eco
set out [open $build/reports/eco.txt a]
puts $out [format "wire          %.1f um before, %.1f um after" $length_before [wire_length]]
puts $out "rerouted      [llength $rerouted] nets"
puts $out "drc           [markers $report] markers"
close $out
puts [exec tail -3 $build/reports/eco.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/eco_hold_paths.txt
