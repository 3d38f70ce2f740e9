source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/eco1/settings.tcl
source $flow_dir/eco1/cones.tcl

# base layout, without its fill
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# base timing, on its routed wires and on the placement's estimate
extract_routed_parasitics
set before(setup_routed) [worst_slack -max -scene slow]
set before(hold_routed) [worst_slack -min -scene fast]
estimate_parasitics -placement
set before(setup) [worst_slack -max -scene slow]
set before(hold) [worst_slack -min -scene fast]

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set base_nets [dict create]
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

proc plain {name} { string map {\\ {}} $name }
proc register_of {name} { regsub {(\[\d+\])?\$.*$} [plain $name] {} name; return $name }
proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

# Nets whose connections change are kept for the route stage. A dont_touch net, such as the scan
# enable tree's, takes a new load with its flag lifted for the moment.
set touched [dict create]
proc connect {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::touched [$net getName] 1
}
proc disconnect {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    dict set ::touched [$net getName] 1
    return $net
}

# the changed and new registers of the patched netlist, and their fan-in cones
lassign [read_netlist $::env(NETLIST)] cells inputs
set drivers [net_drivers $cells [output_pins $cells]]
set new_registers {}
set changed_registers {}
dict for {cell entry} $cells {
    set register [register_of $cell]
    if {$register in [concat $eco(new_core) $eco(new_config)]} {
        if {[$block findInst [db_name $cell]] ne "NULL"} { error "edit: new register $cell is in the base" }
        lappend new_registers $cell
    } elseif {$register in $eco(changed)} {
        if {[$block findInst [db_name $cell]] eq "NULL"} { error "edit: changed register $cell is not in the base" }
        lappend changed_registers $cell
    }
}
set targets [concat $new_registers $changed_registers]
lassign [fan_in $cells $inputs $drivers [lmap cell $targets { dict get [lindex [dict get $cells $cell] 1] D }]] gates boundary
puts "edit: [llength $new_registers] new registers, [llength $changed_registers] changed, [llength $gates] gates in their cones, [dict size $boundary] cone inputs"
set new_set [dict create]
foreach cell $new_registers { dict set new_set $cell 1 }

# an input port's net, or its input buffer's output where it has one
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} { error "edit: port $name has no net" }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer getFirstOutput] getNet] }
    }
    return $net
}

# A cone input takes the database net of the same register output or port. Every other net of the
# cone is new.
set net_map [dict create]
proc eco_net {key} {
    global net_map boundary new_set block eco
    if {[dict exists $net_map $key]} { return [dict get $net_map $key] }
    set net ""
    if {[dict exists $boundary $key]} {
        lassign [dict get $boundary $key] kind source pin
        if {$kind eq "port"} {
            set net [port_net $source]
        } elseif {![dict exists $new_set $source]} {
            set inst [$block findInst [db_name $source]]
            if {$inst eq "NULL"} { error "edit: cone input $source is not in the base" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "edit: $source has no pin $pin in the base, so its output differs in polarity" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $eco(prefix)[db_name $key]]
                connect $iterm $net
            }
        }
    }
    if {$net eq ""} { set net [odb::dbNet_create $block $eco(prefix)[db_name $key]] }
    dict set net_map $key $net
    return $net
}

# new registers as scan flops, clock and scan pins left for later
set twins [dict create {*}$tech(scan_twins)]
set added {}
foreach cell $new_registers {
    lassign [dict get $cells $cell] master pins
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $cell]]
    dict for {pin key} $pins {
        if {$pin ne "CLK"} { connect [$inst findITerm $pin] [eco_net $key] }
    }
    lappend added $inst
}

# copied gates
foreach cell $gates {
    lassign [dict get $cells $cell] master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco(prefix)[db_name $cell]]
    dict for {pin key} $pins { connect [$inst findITerm $pin] [eco_net $key] }
    lappend added $inst
}

# A base net that gains more new loads than the limit feeds them through a buffer of its own, which
# the repair below may size, since the base net itself is held.
set index 0
foreach net [lsort -unique [dict values $net_map]] {
    if {![dict exists $base_nets [$net getName]]} continue
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dict exists $base_cells [[$iterm getInst] getName]]} continue
        set iterm
    }]
    if {[llength $loads] <= $eco(fanout_limit)} continue
    set buffer [odb::dbInst_create $block [$db findMaster $eco(fanout_buffer)] $eco(prefix)fanout_$index]
    set feed [odb::dbNet_create $block $eco(prefix)fanout_net_$index]
    connect [$buffer findITerm A] $net
    connect [$buffer findITerm Y] $feed
    foreach iterm $loads {
        disconnect $iterm
        connect $iterm $feed
    }
    lappend added $buffer
    incr index
}

# changed registers keep their instance, and their D input moves to the new cone
set dead {}
foreach cell $changed_registers {
    set iterm [[$block findInst [db_name $cell]] findITerm D]
    lappend dead [[disconnect $iterm] getName]
    connect $iterm [eco_net [dict get [lindex [dict get $cells $cell] 1] D]]
}
global_connect

# cells left driving nothing, back from the old D inputs
set removed {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead end]]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set outputs {}
    set live 0
    set feeds {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set live 1 }
        } else {
            lappend feeds [$other getName]
        }
    }
    if {$live} continue
    lappend removed [list [$inst getName] [$master getName]]
    foreach name $feeds { dict set touched $name 1 }
    odb::dbInst_destroy $inst
    foreach other $outputs { odb::dbNet_destroy $other }
    lappend dead {*}$feeds
}
puts "edit: [llength $removed] cells removed"

# clock leaves of the new registers: the ungated leaves of registers of the same domain beside them
proc leaves_of {registers} {
    set leaves [dict create]
    foreach inst [$::block getInsts] {
        if {[register_of [$inst getName]] ni $registers} continue
        set net [[$inst findITerm CLK] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]] || [$net getSigType] ne "CLOCK"} {
            error "edit: [$inst getName] is clocked by [$net getName], not an ungated leaf"
        }
        dict set leaves [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
    if {![dict size $leaves]} { error "edit: no register of $registers in the base" }
    return $leaves
}
set leaf_before [dict create]
foreach {registers clock_from} [list $eco(new_core) $eco(core_clock_from) $eco(new_config) $eco(config_clock_from)] {
    set leaves [leaves_of $clock_from]
    set leaf_before [dict merge $leaf_before $leaves]
    foreach inst $added {
        if {[register_of [$inst getName]] ni $registers} continue
        set least ""
        dict for {leaf load} $leaves {
            if {$least eq "" || $load < [dict get $leaves $least]} { set least $leaf }
        }
        connect [$inst findITerm CLK] [$block findNet $least]
        dict incr leaves $least
    }
}

# region of the module's cells, where the new cells start
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match $eco(region_module).* [$inst getName]] || ![dict exists $base_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
puts "edit: $eco(region_module) spans [lmap value $region { ord::dbu_to_microns $value }] um"

proc clamp {x y} {
    lassign $::region x1 y1 x2 y2
    list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]
}

# Each new cell starts at the centroid of what it connects to, the driver of each input and the loads
# of each output, clock and scan nets aside. The new cells' own places settle over a few passes.
set position [dict create]
set neighbours [dict create]
foreach inst $added {
    set name [$inst getName]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$other isOutputSignal] == $output} continue
            if {[dict exists $base_cells [$cell getName]]} {
                lappend fixed [centre $cell]
            } else {
                lappend moving [$cell getName]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [$box xCenter] [$box yCenter]]
        }
    }
    dict set neighbours $name [list $fixed $moving]
    lassign $region x1 y1 x2 y2
    set start [centroid [list [list $x1 $y1] [list $x2 $y2]]]
    if {[llength $fixed]} { set start [centroid $fixed] }
    dict set position $name [clamp {*}$start]
}
for {set pass 0} {$pass < $eco(centroid_passes)} {incr pass} {
    dict for {name entry} $neighbours {
        lassign $entry fixed moving
        set points [concat $fixed [lmap other $moving { dict get $position $other }]]
        if {[llength $points]} { dict set position $name [clamp {*}[centroid $points]] }
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Only new cells may move: base cells are locked while the new ones are legalised or repaired, then
# given back their own status.
proc lock_base {} {
    global block base_cells
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
proc unlock_base {} {
    global block base_cells
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        lassign [dict get $base_cells $name] status location
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location} { lappend moved $name }
    }
    if {[llength $moved]} { error "edit: [llength $moved] base cells moved, such as [lrange $moved 0 9]" }
}
lock_base
detailed_placement
unlock_base
check_placement

# base chains, in shift order
set in [open $::env(BASE_BUILD_DIR)/scan_chains.txt]
set header {}
foreach line [split [string trimright [read $in] \n] \n] {
    if {[string index $line 0] eq "#"} {
        lappend header $line
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
        set chains($chain) {}
        set ports($chain) [list $clock $scan_in $scan_out]
    } else {
        set inst [$block findInst [string map {[ \\[ ] \\]} $line]]
        if {$inst eq "NULL"} { error "edit: chain $chain member $line is not in the base" }
        lappend chains($chain) $inst
    }
}
close $in
set length_before [lmap chain [lsort -integer [array names chains]] { llength $chains($chain) }]

# the shortest core chain, the nearest to the new registers among equals
set core_flops [lmap inst $added { if {[register_of [$inst getName]] in $eco(new_core)} { set inst } else continue }]
set config_flops [lmap inst $added { if {[register_of [$inst getName]] in $eco(new_config)} { set inst } else continue }]
set shortest [tcl::mathfunc::min {*}[lmap chain $eco(core_chains) { llength $chains($chain) }]]
set core_chain ""
set best ""
foreach chain $eco(core_chains) {
    if {[llength $chains($chain)] != $shortest} continue
    foreach member $chains($chain) {
        foreach flop $core_flops {
            set d [distance [centre $member] [centre $flop]]
            if {$best eq "" || $d < $best} {
                set best $d
                set core_chain $chain
            }
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::eco(prefix)scan_[$inst getName]"]
        connect $iterm $net
    }
    return $net
}

# Each new flop goes in behind the chain member nearest to it. It takes over the scan input net of
# the member after it (or of the port buffer), so any hold buffers on that net stay in front of it,
# and drives that member's scan input from its own output.
proc splice {chain flops} {
    upvar #0 chains($chain) members
    foreach flop [lsort -dictionary -index 0 [lmap inst $flops { list [$inst getName] $inst }]] {
        set flop [lindex $flop 1]
        set best ""
        set index 0
        foreach member $members {
            set d [distance [centre $member] [centre $flop]]
            if {$best eq "" || $d < $best} {
                set best $d
                set after $index
            }
            incr index
        }
        if {$after == [llength $members] - 1} {
            set port [$::block findBTerm [lindex $::ports($chain) 2]]
            set next [[[[$port getNet] getFirstOutput] getInst] findITerm A]
        } else {
            set next [[lindex $members [expr {$after + 1}]] findITerm SI]
        }
        connect [$flop findITerm SI] [disconnect $next]
        connect $next [output_net $flop]
        set members [linsert $members [expr {$after + 1}] $flop]
    }
}
splice $flow(config_chain) $config_flops
splice $core_chain $core_flops
set length_after [lmap chain [lsort -integer [array names chains]] { llength $chains($chain) }]
set core_lengths [lmap chain $eco(core_chains) { llength $chains($chain) }]
set spread [expr {double([tcl::mathfunc::max {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths] - 1.0}]
if {$spread > $flow(chain_balance)} { error "edit: core chains $core_lengths differ by more than $flow(chain_balance)" }
puts "edit: chain lengths $length_after, new clk flops on chain $core_chain"

set out [open $build/scan_chains.txt w]
foreach line $header { puts $out $line }
foreach chain [lsort -integer [array names chains]] {
    puts $out "chain $chain [join $ports($chain)] [llength $chains($chain)]"
    foreach inst $chains($chain) { puts $out [plain [$inst getName]] }
}
close $out

# scan enable from the nearest leaf net of the tree that still has room under the tree's fanout
set tree [dict create]
foreach chain [array names chains] {
    foreach member $chains($chain) {
        set net [[$member findITerm SE] getNet]
        if {$net eq "NULL" || [dict exists $tree [$net getName]]} continue
        set driver [[$net getFirstOutput] getInst]
        dict set tree [$net getName] [list [centre $driver] [expr {[llength [$net getITerms]] - 1}]]
    }
}
foreach inst [concat $config_flops $core_flops] {
    set best ""
    dict for {name entry} $tree {
        lassign $entry place load
        if {$load >= $flow(scan_en_fanout)} continue
        set d [distance $place [centre $inst]]
        if {$best eq "" || $d < $best} {
            set best $d
            set nearest $name
        }
    }
    connect [$inst findITerm SE] [$block findNet $nearest]
    lassign [dict get $tree $nearest] place load
    dict set tree $nearest [list $place [expr {$load + 1}]]
}

# timing of the edit on the placement's estimate, with the port budgets taken again from the
# registers' clock arrivals, which the new registers move
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set edited(setup) [worst_slack -max -scene slow]
set edited(hold) [worst_slack -min -scene fast]
puts [format "edit: setup %.1f ps, hold %.1f ps before repair (base %.1f ps, %.1f ps)" $edited(setup) $edited(hold) $before(setup) $before(hold)]
set crossing [list -from [get_cells $eco(new_core)*] -to [get_cells $eco(new_config)*] -format full]
report_checks -path_delay max -scenes slow {*}$crossing > $build/reports/eco_edit_crossing.txt
report_checks -path_delay min -scenes fast {*}$crossing >> $build/reports/eco_edit_crossing.txt

# repair on the new nets and cells alone, with the base held as it is
set base_names [dict create]
foreach name [concat [dict keys $base_cells] [dict keys $base_nets]] { dict set base_names [plain $name] 1 }
set held {}
foreach object [concat [get_cells *] [get_nets *]] {
    if {[dict exists $base_names [get_full_name $object]]} { lappend held $object }
}
set kept [lmap net [$block getNets] { if {[$net isDoNotTouch]} { set net } else continue }]
set_dont_touch $held
lock_base
repair_design
# Hold goes first. The new read flops start below the hold margin, and a setup repair that costs
# hold slack anywhere is taken back whole, which left the capture cone 77 ps short at SS.
repair_timing -hold -hold_margin $eco(hold_margin)
repair_setup $eco(setup_margin) eco1
repair_timing -hold -hold_margin $eco(hold_margin)
unset_dont_touch $held
foreach net $kept { $net setDoNotTouch 1 }

# A new pin on a held base net, such as a new flop's scan input, is out of the repair's reach. Where
# it still misses the hold margin, a hold buffer goes in front of that pin alone.
set index 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $eco(hold_margin) -group_path_count 1000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {[dict exists $base_cells [[$iterm getInst] getName]]} continue
        if {[dict exists $base_nets [[$iterm getNet] getName]]} { lappend pins $iterm }
    }
    if {![llength $pins]} break
    foreach iterm $pins {
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $tech(hold_buffers) 0]] $eco(prefix)hold_$index]
        set net [odb::dbNet_create $block $eco(prefix)hold_net_$index]
        connect [$buffer findITerm A] [disconnect $iterm]
        connect [$buffer findITerm Y] $net
        connect $iterm $net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        incr index
    }
    puts "edit: hold round $round, [llength $pins] buffers at new pins on base nets"
}

# cells and nets of the repair take the ECO's prefix too
set known [dict create]
foreach inst $added { dict set known [$inst getName] 1 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] || [dict exists $known $name]} continue
    $inst rename $eco(prefix)$name
    lappend added $inst
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $base_nets $name] || [string match $eco(prefix)* $name]} continue
    $net rename $eco(prefix)$name
    dict set touched $eco(prefix)$name 1
}
global_connect
detailed_placement
unlock_base
check_placement

estimate_parasitics -placement
set after(setup) [worst_slack -max -scene slow]
set after(hold) [worst_slack -min -scene fast]
report_checks -path_delay max -scenes slow {*}$crossing >> $build/reports/eco_edit_crossing.txt
report_checks -path_delay min -scenes fast {*}$crossing >> $build/reports/eco_edit_crossing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $build/reports/eco_edit_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $build/reports/eco_edit_hold_paths.txt

# nets to route again
set rerouted [lsort [lmap name [dict keys $touched] { if {[$block findNet $name] eq "NULL"} continue; set name }]]
set out [open $build/eco_nets.txt w]
puts $out [join $rerouted \n]
close $out
set out [open $build/eco_cells.txt w]
puts $out [join [lmap inst $added { $inst getName }] \n]
close $out

# report
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 2]} { lappend resized $name }
}
report_stage eco_edit
set out [open $build/reports/eco_edit.txt a]
puts $out [format "setup before  WNS %.1f ps routed, %.1f ps estimated (slow)" $before(setup_routed) $before(setup)]
puts $out [format "hold before   WNS %.1f ps routed, %.1f ps estimated (fast)" $before(hold_routed) $before(hold)]
puts $out [format "edit          setup %.1f ps, hold %.1f ps estimated, before repair" $edited(setup) $edited(hold)]
puts $out [format "after         setup %.1f ps, hold %.1f ps estimated" $after(setup) $after(hold)]
puts $out "chains        before $length_before"
puts $out "chains        after  $length_after, new clk flops on chain $core_chain"
puts $out "cells added   [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "cells resized [llength $resized]"
puts $out "nets touched  [llength $rerouted]"
puts $out "\nleaf fanout before after"
dict for {leaf load} $leaf_before {
    puts $out "  $leaf $load [expr {[llength [[$block findNet $leaf] getITerms]] - 1}]"
}
puts $out "\ncells added"
foreach inst $added { puts $out "  [plain [$inst getName]] [[$inst getMaster] getName]" }
puts $out "\ncells removed"
foreach entry $removed { puts $out "  [plain [lindex $entry 0]] [lindex $entry 1]" }
puts $out "\ncells resized"
foreach name $resized { puts $out "  [plain $name]" }
puts $out "\nnets touched"
foreach name $rerouted { puts $out "  [plain $name]" }
close $out

save_stage eco_edit
