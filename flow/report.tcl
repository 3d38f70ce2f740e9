source [file join [file dirname [info script]] common.tcl]

open_stage placed $::env(SDC)
set block [ord::get_db_block]
estimate_parasitics -placement
set out [open $build/placed_report.txt w]

# die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# cells: standard cells without taps, flops, SLVT share
set scan_masters [lsort -unique [dict values $tech(scan_twins)]]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + [master_area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {$name in $scan_masters} { incr flops }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts $out [format "die           %.3f x %.3f um (%.0f um2), aspect %.3f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $out [format "core area     %.0f um2" $core_area]
puts $out [format "cell area     %.1f um2 standard cells, %.1f um2 macros, %.1f um2 taps" $cell_area $macro_area $tap_area]
puts $out [format "utilization   %.1f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $out [format "cells         %d standard cells, %d scan flops, %d SLVT (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]

# timing at the slow corner, hold at the fast one, both with ideal clocks
puts $out [format "setup         WNS %.1f ps, TNS %.1f ps (slow corner)" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
puts $out [format "hold          WNS %.1f ps (fast corner, before the clock tree)" [worst_slack -min -scene fast]]

# worst setup path ending in each unit
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes slow] {
    set pin [get_full_name [$path pin]]
    set unit [expr {[string first / $pin] < 0 ? "output ports" : [lindex [split $pin ./] 0]}]
    if {[string match spare_* $unit]} { set unit "spare cells" }
    if {[dict exists $worst $unit]} continue
    dict set worst $unit [list [sta::time_sta_ui [$path slack]] $pin]
}
puts $out "worst setup slack by unit:"
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $entry slack pin
    puts $out [format "  %-20s %8.1f ps  %s" $unit $slack $pin]
}
close $out

set report [open $build/placed_report.txt]
puts [read $report]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/placed_paths.txt
