source [file join [file dirname [info script]] common.tcl]

# launch and capture clock arrivals on the worst setup paths, and the latency of each tree and of
# each clock gate's branch, on a stage database with propagated clocks
set stage $::env(SKEW_STAGE)
set ::clock_tree_built 1
open_stage $stage $::env(SDC)
set_propagated_clock [all_clocks]
if {$stage in {grt}} {
    scale_layer_rc $flow(grt_wire_scale)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc clock_pin_of {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} { return "" }
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$clock_pin ne ""} { return $clock_pin }
    }
    return ""
}

# the gate that a register's clock passes, or none
set block [ord::get_db_block]
proc gate_of {clock_pin} {
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set out [open $build/reports/clock_skew_$stage.txt w]
puts $out "clock arrivals at the slow corner, late, ps ($stage)"

# trees and gated branches
foreach clock {clk cfg_clk} {
    set all {}
    set by_gate [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        set iterm [$block findITerm [get_full_name $pin]]
        set gate [expr {$iterm eq "NULL" ? "" : [gate_of $iterm]}]
        if {$gate eq ""} { set gate "(ungated)" }
        dict lappend by_gate $gate $arrival
    }
    set sorted [lsort -real $all]
    set sum 0.0
    foreach value $all { set sum [expr {$sum + $value}] }
    set mean($clock) [expr {$sum / [llength $all]}]
    puts $out [format "%-8s insertion min %.1f mean %.1f max %.1f over %d registers" $clock \
        [lindex $sorted 0] [expr {$sum / [llength $all]}] [lindex $sorted end] [llength $all]]
    set gated {}
    dict for {gate values} $by_gate {
        if {$gate ne "(ungated)"} { lappend gated {*}$values }
    }
    if {[llength $gated] && [dict exists $by_gate "(ungated)"]} {
        set ungated [dict get $by_gate "(ungated)"]
        set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
        set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
        puts $out [format "  gated registers mean %.1f, ungated mean %.1f, gated minus ungated %.1f ps" \
            $gated_mean $ungated_mean [expr {$gated_mean - $ungated_mean}]]
    }
    foreach gate [lsort [dict keys $by_gate]] {
        set values [dict get $by_gate $gate]
        set sorted [lsort -real $values]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set gate_clock [expr {$gate eq "(ungated)" ? "" : [get_pins -quiet $gate/CLK]}]
        puts $out [format "  %-48s %6d registers  min %6.1f mean %6.1f max %6.1f  gate clock %s" $gate [llength $values] \
            [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] \
            [expr {$gate_clock eq "" ? "-" : [format %.1f [get_property $gate_clock arrival_max_rise]]}]]
    }
}

# launch minus capture arrival on the worst endpoints; a port's data counts from its clock's mean
# arrival at the registers, as the port budgets do
set count 0
set skew_sum 0.0
set worst_skew -1e9
set lines {}
array set kind_count {register 0 port 0}
array set kind_sum {register 0.0 port 0.0}
array set kind_abs {register 0.0 port 0.0}
array set kind_max {register -1e9 port -1e9}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -scenes slow -sort_by_slack] {
    if {$count >= 100} break
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set launch [clock_pin_of $start]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$capture eq ""} continue
    set kind [expr {$launch ne "" ? "register" : "port"}]
    if {$launch ne ""} {
        set launch_arrival [get_property $launch arrival_max_rise]
    } else {
        set start_clock [get_full_name [get_property $path startpoint_clock]]
        if {![info exists mean($start_clock)]} continue
        set launch_arrival $mean($start_clock)
        set launch "[get_full_name $start] ($start_clock mean)"
    }
    set skew [expr {$launch_arrival - [get_property $capture arrival_max_rise]}]
    set skew_sum [expr {$skew_sum + $skew}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    incr count
    incr kind_count($kind)
    set kind_sum($kind) [expr {$kind_sum($kind) + $skew}]
    set kind_abs($kind) [expr {$kind_abs($kind) + abs($skew)}]
    set kind_max($kind) [expr {max($kind_max($kind), $skew)}]
    lappend lines [format "  %8.1f %8.1f  %s -> %s" [get_property $path slack] $skew \
        [expr {[string match *mean* $launch] ? $launch : [get_full_name $launch]}] [get_full_name $capture]]
}
puts $out [format "worst %d setup paths: launch minus capture arrival mean %.1f ps, largest %.1f ps" \
    $count [expr {$count ? $skew_sum / $count : 0}] $worst_skew]
foreach kind {register port} {
    set n $kind_count($kind)
    puts $out [format "  from a %-8s %3d paths: mean %.1f ps, mean of magnitudes %.1f ps, largest %s" $kind $n \
        [expr {$n ? $kind_sum($kind) / $n : 0}] [expr {$n ? $kind_abs($kind) / $n : 0}] \
        [expr {$n ? [format "%.1f ps" $kind_max($kind)] : "-"}]]
}
puts $out [format "  %8s %8s  %s" slack skew "launch -> capture"]
foreach line $lines { puts $out $line }
close $out
puts [exec cat $build/reports/clock_skew_$stage.txt]
