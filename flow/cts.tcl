source [file join [file dirname [info script]] common.tcl]

open_stage placed $::env(SDC)
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [lsort -unique [dict values $tech(scan_twins)]]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder would put the macros on a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off until the register tree stands. A macro clock pin
# behind its own clock gate keeps the gate, whose clock input is taken off instead.
set held {}
set held_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $flow(macro_clock_pins)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate_clock [[$driver getInst] findITerm CLK]
            set root [$gate_clock getNet]
            set flops {}
            foreach sink [$root getITerms] {
                if {[[$sink getInst] getMaster] eq "NULL"} continue
                if {[[[$sink getInst] getMaster] getName] in $scan_masters} { lappend flops [$sink getInst] }
            }
            lappend held_gates [list $gate_clock $iterm $root $flops]
            $gate_clock disconnect
            continue
        }
        set flops {}
        foreach sink [$net getITerms] {
            if {[[$sink getInst] getMaster] eq "NULL"} continue
            if {[[[$sink getInst] getMaster] getName] in $scan_masters} { lappend flops [$sink getInst] }
        }
        lappend held [list $iterm $net $flops]
        $iterm disconnect
    }
}
puts "cts: [llength $held] macro clock pins and [llength $held_gates] macro clock gates held back"

# register trees
hold_spare_flops 0
build_clock_trees $tech(cts_root_buffer) $tech(cts_buffers) $flow(cts_max_skew)

# Each macro gets a buffer of its own beside its clock pins, fed from the input of the nearest
# leaf buffer among its registers' leaves, so it sees their latency without loading their net.
set macro_clocks {}
foreach entry $held {
    lassign $entry iterm net flops
    dict lappend macro_clocks [[$iterm getInst] getName] $entry
}
set index 0
dict for {name entries} $macro_clocks {
    lassign [lindex $entries 0] iterm net flops
    lassign [centre $iterm] x y
    set leaves [lsort -unique [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }]]
    set feed $net
    set distance 1e18
    set model [$db findMaster [lindex $tech(cts_buffers) 0]]
    foreach leaf_name $leaves {
        set driver [[$block findNet $leaf_name] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf_buffer [$driver getInst]
        set input [[$leaf_buffer findITerm A] getNet]
        if {$input eq "NULL"} continue
        lassign [centre $leaf_buffer] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $distance} {
            set distance $d
            set feed $input
            set model [$leaf_buffer getMaster]
        }
    }
    set buffer [odb::dbInst_create $block $model "clock_macro_$index"]
    set leaf [odb::dbNet_create $block "clock_macro_net_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $leaf setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $entries { [lindex $entry 0] connect $leaf }
    puts [format "cts: %s on %s from %s, %.1f um from the leaf buffer" $name [$leaf getName] [$feed getName] \
        [ord::dbu_to_microns $distance]]
    incr index
}

# each macro clock gate is fed from the input of the leaf buffer nearest its macro pin, among the
# leaves of the registers on the gate's own clock, so the gate plays the leaf buffer's part
foreach entry $held_gates {
    lassign $entry gate_clock iterm root flops
    lassign [centre $iterm] x y
    set leaves [lsort -unique [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }]]
    set feed $root
    set distance 1e18
    foreach leaf_name $leaves {
        set driver [[$block findNet $leaf_name] getFirstOutput]
        if {$driver eq "NULL"} continue
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} continue
        lassign [centre [$driver getInst]] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $distance} {
            set distance $d
            set feed $input
        }
    }
    $gate_clock connect $feed
    puts [format "cts: gate %s of %s/%s from %s, %.1f um from the leaf buffer" [[$gate_clock getInst] getName] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] [ord::dbu_to_microns $distance]]
}

# a gate or port that still drives registers directly gets a buffer, so every register sits on a tree
set index 0
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $scan_masters} { incr sinks }
    }
    if {!$sinks} continue
    if {$driver ne "" && ![string match ICG* $driver]} continue
    insert_buffer -net [$net getName] -buffer_cell [lindex $tech(cts_buffers) 0] \
        -buffer_name clock_leaf_$index -net_name clock_leaf_net_$index
    puts "cts: buffer on [$net getName], $sinks registers behind [expr {$driver eq "" ? "a port" : $driver}]"
    incr index
}
hold_spare_flops 1
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency at the registers, late at the slow corner and early at the fast one
proc latency {clock} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set result {}
    foreach values [list $late $early] {
        set sorted [lsort -real $values]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        lappend result [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
    }
    return $result
}

proc report_latency {out title} {
    puts $out $title
    puts $out [format "  %-8s %8s %8s %8s   %8s %8s %8s   %s" clock "SS min" mean max "FF min" mean max registers]
    foreach clock {clk cfg_clk} {
        puts $out [format "  %-8s %8.1f %8.1f %8.1f   %8.1f %8.1f %8.1f   %d" $clock {*}[latency $clock] \
            [llength [all_registers -clock $clock -clock_pins]]]
    }
}

proc crossing_hold {out} {
    foreach {from to} {cfg_clk clk clk cfg_clk} {
        set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -slack_max 0]
        set worst 0.0
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
        puts $out [format "  %s to %s: %d hold misses before repair, worst %.1f ps" $from $to [llength $paths] $worst]
    }
}

# cfg_clk drives a few hundred registers, so its tree is far shallower than clk's, and its
# crossings would need hold buffers for the difference. A chain of buffers at its root takes its
# mean late latency at the slow corner to clk's.
set out [open $build/reports/cts_latency.txt w]
report_latency $out "latency at the registers after the trees, ps"
crossing_hold $out
set target [lindex [latency clk] 1]
set delays 0
set root [get_nets -of_objects [get_ports cfg_clk]]
set port_box [[$block findBTerm cfg_clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set port_y [ord::dbu_to_microns [$port_box yMax]]
while {$delays < $flow(clock_delay_limit)} {
    set gap [expr {$target - [lindex [latency cfg_clk] 1]}]
    if {$gap < $flow(clock_delay_step) / 2.0} break
    insert_buffer -net [get_full_name $root] -buffer_cell $tech(clock_delay_buffer) \
        -location [list $port_x [expr {$port_y + 3.0 + 0.27 * $delays}]] \
        -buffer_name cfg_clk_delay_$delays -net_name cfg_clk_delay_net_$delays
    set root [get_nets -of_objects [get_ports cfg_clk]]
    incr delays
    detailed_placement
    estimate_parasitics -placement
}
puts $out "cfg_clk delay chain: $delays buffers of $tech(clock_delay_buffer)"

# late registers: a chain of delay buffers for each leaf net that clocks them
set index 0
foreach {pattern count} $flow(late_registers) {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
    }
    dict for {leaf pins} $leaves {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [centre $pin] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set net [$block findNet $leaf]
        for {set step 0} {$step < $count} {incr step} {
            set buffer [odb::dbInst_create $block [$db findMaster $tech(clock_delay_buffer)] "clock_late_${index}_$step"]
            set next [odb::dbNet_create $block "clock_late_net_${index}_$step"]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $next
        }
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        puts $out "late registers: [llength $pins] of $pattern on $leaf behind $count buffers of $tech(clock_delay_buffer)"
        incr index
    }
}
if {$index} {
    detailed_placement
    estimate_parasitics -placement
}
report_latency $out "latency at the registers after the delay chain, ps"
crossing_hold $out
close $out
puts [exec cat $build/reports/cts_latency.txt]
report_clock_skew
report_cts -out_file $build/reports/cts_tree.txt

# repair at both corners
repair_design
repair_setup $tech(margin_cts) cts
repair_timing -hold -hold_margin $tech(hold_margin_ps)
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
report_clock_skew
save_stage cts
