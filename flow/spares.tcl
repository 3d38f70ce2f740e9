# Spare clusters for metal-only changes, placed after global placement. Each cluster holds
# flow(spare_mix); the gates' inputs and the flip-flop's D take the cluster's tie cell, and the
# gates' outputs stay open. The flip-flop clocks from the ungated clock net, so the tree makes it
# a sink of an ungated leaf, and the scan stitch puts it on a chain of its clock.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area at the floorplan check's bound, with the cells counted before global placement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros [$inst getBBox]
}
set cell_area $floorplan_cell_area
set cluster_area 0.0
foreach {name count} $flow(spare_mix) {
    set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $name]]}]
}
set bound [expr {($flow(utilization) + 0.005) * $core_area - $macro_area}]
set free [expr {$bound - $cell_area - $flow(spare_margin)}]
set most [expr {int(floor($free / $cluster_area))}]
puts [format "spares: cells %.1f um2, bound %.1f um2, %.1f um2 free after a margin of %.1f, %.3f um2 a cluster, at most %d clusters" \
    $cell_area $bound $free $flow(spare_margin) $cluster_area $most]

# share of the control units' cells around each point of a half-pitch grid
set pitch [expr {round($flow(spare_pitch) * $dbu)}]
set half [expr {$pitch / 2}]
proc control_unit {name} {
    foreach unit $::flow(spare_dense_units) {
        if {[string match $unit.* $name]} { return 1 }
    }
    return 0
}
array set all_cells {}
array set control_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set key "[expr {($x - [$core xMin]) / $half}],[expr {($y - [$core yMin]) / $half}]"
    incr all_cells($key)
    if {[control_unit [$inst getName]]} { incr control_cells($key) }
}
proc control_share {x y} {
    global core half all_cells control_cells
    set column [expr {($x - [$core xMin]) / $half}]
    set row [expr {($y - [$core yMin]) / $half}]
    set total 0
    set control 0
    foreach dx {-1 0} {
        foreach dy {-1 0} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {[info exists all_cells($key)]} { incr total $all_cells($key) }
            if {[info exists control_cells($key)]} { incr control $control_cells($key) }
        }
    }
    expr {$total ? double($control) / $total : 0.0}
}

# a point is used where a cluster fits in the rows beside it, away from the macros
proc usable {x y} {
    global core macros dbu
    set room [expr {round(3.0 * $dbu)}]
    if {$x - $room < [$core xMin] || $x + $room > [$core xMax] || $y - $room < [$core yMin] || $y + $room > [$core yMax]} { return 0 }
    foreach box $macros {
        if {$x > [$box xMin] - $room && $x < [$box xMax] + $room && $y > [$box yMin] - $room && $y < [$box yMax] + $room} { return 0 }
    }
    return 1
}

# the full grid everywhere, and a grid of half the pitch where control cells are a large share
set points {}
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set column -1} {$column < $columns} {incr column} {
    for {set row -1} {$row < $rows} {incr row} {
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        if {$column >= 0 && $row >= 0 && [usable $x $y]} { lappend points [list $x $y [control_share $x $y] grid] }
        foreach {dx dy} [list $half 0 0 $half $half $half] {
            if {($column < 0 && $dx == 0) || ($row < 0 && $dy == 0)} continue
            set x_half [expr {$x + $dx}]
            set y_half [expr {$y + $dy}]
            if {[usable $x_half $y_half] && [control_share $x_half $y_half] > $flow(spare_dense_share)} {
                lappend points [list $x_half $y_half [control_share $x_half $y_half] control]
            }
        }
    }
}

# past the area bound, the points with the fewest control cells go first
if {[llength $points] > $most} {
    set points [lrange [lsort -real -decreasing -index 2 $points] 0 [expr {$most - 1}]]
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

# the configuration registers' centre, for the cfg_clk flip-flops
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_config_regs.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set config_x [expr {$sum_x / $count}]
set config_y [expr {$sum_y / $count}]

# rows and sites for a first, overlapping place; the detailed placement legalizes it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clocks(clk) [$block findNet clk]
set clocks(cfg_clk) [$block findNet cfg_clk]
set scan_en [$block findNet scan_en]
set tie_pins {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}

set spares [open $build/spares.txt w]
puts $spares "# cluster x y clock kind control-share, then its cells, one a line: name master"
set index 0
set config_count 0
foreach point $points {
    lassign $point x y share kind
    set name [format "spare_%02d" $index]
    set clock clk
    if {hypot($x - $config_x, $y - $config_y) <= $flow(spare_config_radius) * $dbu} {
        set clock cfg_clk
        incr config_count
    }
    set row [expr {round(double($y - [$core yMin]) / $row_height)}]
    set place_y [expr {[$core yMin] + $row * $row_height}]
    set place_x [expr {[$core xMin] + round(double($x - [$core xMin] - $pitch / 8) / $site_width) * $site_width}]
    puts $spares [format "cluster %s %.3f %.3f %s %s %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $kind $share]

    # the tie cell first, then the flip-flop and the gates, side by side in one row
    set tie ""
    set tie_net ""
    set members {}
    foreach {master_name count} $flow(spare_mix) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [$db findMaster $master_name]
            set suffix [string tolower [lindex [split $master_name _] 0]]
            set inst [odb::dbInst_create $block $master "${name}_${suffix}_$copy"]
            $inst setLocation $place_x $place_y
            $inst setPlacementStatus PLACED
            set place_x [expr {$place_x + [$master getWidth]}]
            lappend members $inst
            puts $spares "  [$inst getName] $master_name"
            if {[dict exists $tie_pins $master_name]} {
                set tie $inst
                set tie_net [odb::dbNet_create $block "${name}_tie"]
                [$inst findITerm [dict get $tie_pins $master_name]] connect $tie_net
            }
        }
    }
    if {$tie eq ""} { error "spares: the mix has no tie cell" }

    foreach inst $members {
        if {$inst eq $tie} continue
        set master [$inst getMaster]
        if {[$master isSequential]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clocks($clock)
            $scan_en setDoNotTouch 0
            [$inst findITerm SE] connect $scan_en
            $scan_en setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
    }

    # repair, the tree and the fill leave the spares as they are
    foreach inst $members { $inst setDoNotTouch 1 }
    $tie_net setDoNotTouch 1
    incr index
}
close $spares
global_connect
puts [format "spares: %d clusters (%d cfg_clk), %.1f um2, %d of %d grid points in control areas" \
    $index $config_count [expr {$index * $cluster_area}] [llength [lsearch -all -index 3 $points control]] [llength $points]]
