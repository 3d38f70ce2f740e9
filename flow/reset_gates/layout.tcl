source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/reset_gates/gate.tcl

# filled layout, without its fill
set ::clock_tree_built 1
read_db $build/filled/kernite_rqt.odb
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set base_nets [dict create]
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

# only new cells may move: base cells are locked while the new ones are legalised
proc lock_base {} {
    global block base_cells
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
proc unlock_base {} {
    global block base_cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        lassign [dict get $base_cells $name] status location master
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} { lappend changed $name }
    }
    if {[llength $changed]} { error "reset gates: [llength $changed] base cells moved or resized, such as [lrange $changed 0 9]" }
}

# Each reset is tapped by a buffer of its own, and a chain of repeaters on the straight line from
# the tap to the gates carries it. Each gate takes the output buffer's place in front of the port,
# behind a buffer of its own, and the output buffer drives the gate. rst_n is tapped at its port, so
# its path across the block skips the reset tree's buffer and load. cfg_rst_n keeps 450 ps and feeds
# the error_ctu capture cone with little slack, so a small buffer taps it behind its port buffer,
# where the extra load is least felt.
set taps {
    rst_n     {port BUFx12f_ASAP7_75t_L}
    cfg_rst_n {root BUFx2_ASAP7_75t_L}
}
set repeater_cell BUFx12f_ASAP7_75t_L
set gate_buffer_cell BUFx6f_ASAP7_75t_L
set repeater_spacing 80.0
set added {}
set touched [dict create]

proc new_cell {master name x y} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}
proc centre {object} {
    set box [$object getBBox]
    list [$box xCenter] [$box yCenter]
}

foreach reset [lsort -unique [dict values $reset_gates]] {
    set ports [lmap {port owner} $reset_gates { if {$owner ne $reset} continue; set port }]
    lassign [dict get $taps $reset] tap_point tap_cell
    set reset_net [[$block findBTerm $reset] getNet]
    if {$tap_point eq "root"} {
        set loads [$reset_net getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "reset gates: $reset does not drive exactly one port buffer"
        }
        set reset_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lassign [centre [$block findBTerm $reset]] x0 y0

    # gates at their ports
    set gates {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set port_net [$bterm getNet]
        lassign [centre [[$port_net getFirstOutput] getInst]] x y
        set gate [new_cell $reset_gate_cell reset_gate_$port $x $y]
        set buffer [new_cell $gate_buffer_cell reset_gate_${port}_buffer $x $y]
        set gated [odb::dbNet_create $block reset_gate_${port}_out]
        $port_net rename reset_gate_${port}_ready
        $bterm disconnect
        set out [odb::dbNet_create $block $port]
        $bterm connect $out
        [$gate findITerm A] connect $port_net
        [$gate findITerm Y] connect $gated
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $out
        lappend gates $gate
        dict set touched [$port_net getName] 1
    }
    set x1 [expr {[tcl::mathop::+ {*}[lmap gate $gates { lindex [centre $gate] 0 }]] / [llength $gates]}]
    set y1 [expr {[tcl::mathop::+ {*}[lmap gate $gates { lindex [centre $gate] 1 }]] / [llength $gates]}]

    # tap and repeaters
    set tap [new_cell $tap_cell reset_tap_$reset $x0 $y0]
    [$tap findITerm A] connect $reset_net
    dict set touched [$reset_net getName] 1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {max(0, int(ceil($length / $repeater_spacing)) - 1)}]
    set driver $tap
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [new_cell $repeater_cell reset_tap_${reset}_$index \
            [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        set net [odb::dbNet_create $block reset_tap_${reset}_net_$index]
        [$driver findITerm Y] connect $net
        [$repeater findITerm A] connect $net
        set driver $repeater
    }
    set net [odb::dbNet_create $block reset_tap_${reset}_net]
    [$driver findITerm Y] connect $net
    foreach gate $gates { [$gate findITerm B] connect $net }
    puts [format "reset gates: %s over %.1f um to %s, %d repeaters" $reset $length [join $ports " "] $count]
}
foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]]} { dict set touched [$net getName] 1 }
}
global_connect
lock_base
detailed_placement
unlock_base
check_placement

estimate_parasitics -placement
set paths [list -from [get_ports {rst_n cfg_rst_n}] -to [get_ports [dict keys $reset_gates]]]
report_checks -path_delay max -scenes slow {*}$paths -group_path_count 4 -format full > $build/reports/reset_gates_placed.txt

# The router leaves dont_touch nets, such as the scan enable tree's, as they are, and can stop on a
# pin beside a new cell that has lost its access (DRT-1231), so the nets around the new cells then
# lose their wires too and the route runs once more.
proc unroute {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
proc neighbour_nets {cells} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set height [$box dy]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] || [$near xMin] > [$box xMax]} continue
            if {[$near yMax] < [$box yMin] - $height || [$near yMin] > [$box yMax] + $height} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
            }
        }
    }
    dict keys $nets
}
set rerouted [lsort [dict keys $touched]]
global_route -start_incremental
unroute $rerouted
global_route -end_incremental

set held [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach net $held { $net setDoNotTouch 0 }
set report $build/reports/reset_gates_drc.rpt
if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set around [neighbour_nets $added]
    puts "reset gates: $message, [llength $around] nets around the new cells routed again"
    lappend rerouted {*}$around
    global_route -start_incremental
    unroute $around
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}
if {[check_antennas -report_file $build/reports/reset_gates_antennas.rpt] > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    check_antennas -report_file $build/reports/reset_gates_antennas_repaired.rpt
}
foreach net $held { $net setDoNotTouch 1 }

set open {}
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "reset gates: [llength $open] nets have no wire, such as [lrange $open 0 9]" }

# fill and the finished views
filler_placement $tech(fillers)
global_connect
check_placement

set final $build/final
file mkdir $final
write_db $final/kernite_rqt.odb
write_def $final/kernite_rqt.def
write_verilog -remove_cells [list $tech(tap_cell) {*}$tech(fillers)] $final/kernite_rqt.v
check_routed_wiring $build/reports/final_drc.rpt

extract_routed_parasitics
report_stage final
set out [open $build/reports/reset_gates.txt w]
puts $out "cells added   [llength $added]: [lsort [lmap inst $added { $inst getName }]]"
puts $out "nets routed   [llength [lsort -unique $rerouted]]"
close $out
report_checks -path_delay max -scenes slow {*}$paths -group_path_count 4 -format full > $build/reports/reset_gates_paths.txt
report_checks -path_delay min -scenes fast {*}$paths -group_path_count 4 -format full >> $build/reports/reset_gates_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/final_hold_paths.txt
report_clock_skew
puts [exec cat $build/reports/reset_gates.txt]
