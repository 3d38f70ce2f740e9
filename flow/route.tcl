source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage grt $::env(SDC)
set_propagated_clock [all_clocks]
set_layers

# the router leaves nets under dont_touch as they are, the scan enable tree among them
set held [lmap net [[ord::get_db_block] getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach net $held { $net setDoNotTouch 0 }
set report $build/reports/route_drc.rpt
detailed_route -output_drc $report -verbose 1

# marker boxes of the router's report, in microns
proc markers {report} {
    set boxes {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $in
    return $boxes
}

# A marker that the router can't clear is mostly a pin it can't reach beside a neighbour's. The cells
# under it move over a few sites, and their nets are routed again.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [expr {round($tech(site_width) * $units)}]
for {set round 1} {$round <= 3 && [llength [set boxes [markers $report]]]} {incr round} {
    global_route -start_incremental
    set moved {}
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getName] in $moved} continue
            set cell [$inst getBBox]
            if {[$cell xMin] > $x2 || [$cell xMax] < $x1 || [$cell yMin] > $y2 || [$cell yMax] < $y1} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + ($round % 2 ? 1 : -1) * 2 * $round * $site}] $y
            lappend moved [$inst getName]
        }
    }
    detailed_placement
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    puts "route: round $round, [llength $boxes] markers, moved [join $moved {, }]"
    detailed_route -output_drc $report -verbose 1
}
foreach net $held { $net setDoNotTouch 1 }
check_antennas -report_file $build/reports/route_antennas.rpt

# the extraction below drops the router's patches, so the database is written first
save_stage route

extract_routed_parasitics
report_stage route
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/route_hold_paths.txt
