source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/eco2/settings.tcl
set patch_dir $::env(ECO_PATCH_DIR)
source $patch_dir/plan.tcl
source $patch_dir/gates.tcl

# the base's finished layout, fill included, which a metal-only change keeps
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
set_layers
set db [ord::get_db]
set block [ord::get_db_block]

# base timing, on its routed wires and on the placement's estimate
extract_routed_parasitics
set before(setup_routed) [worst_slack -max -scene slow]
set before(hold_routed) [worst_slack -min -scene fast]

# Gates bind in the order of the slack of the base net that their function replaces, so the
# spares nearest a tight enable go to its gates first; a new register's function comes after.
set output_slack [dict create]
foreach function $eco_functions {
    lassign $function kind name detail output
    set slack 1e9
    if {$kind eq "net"} {
        set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
        set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    }
    dict set output_slack $output $slack
}
proc outputs_behind {net} {
    global eco_gates output_slack
    set found {}
    if {[dict exists $output_slack $net]} { lappend found $net }
    foreach gate $eco_gates {
        lassign $gate name master pins
        dict for {pin input} $pins {
            if {$pin ne "Y" && $input eq $net} { lappend found {*}[outputs_behind [dict get $pins Y]] }
        }
    }
    lsort -unique $found
}
set ordered {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set slack 1e9
    foreach output [outputs_behind [dict get $pins Y]] { set slack [expr {min($slack, [dict get $output_slack $output])}] }
    lappend ordered [list $slack $gate]
}
set eco_gates [lmap entry [lsort -real -index 0 $ordered] { lindex $entry 1 }]
estimate_parasitics -placement
set before(setup) [worst_slack -max -scene slow]
set before(hold) [worst_slack -min -scene fast]

proc centre {object} {
    set box [$object getBBox]
    list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centroid {points} {
    set count [llength $points]
    if {!$count} { return "" }
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "edit: net $name is not in the base" }
    return $net
}

# the clock port above a leaf, through the tree's buffers
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set terms [$net getBTerms]
            return [expr {[llength $terms] ? [[lindex $terms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# free spares by master, each with its place, and the tie net that holds it
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set entry [list $inst [centre $inst]]
    if {[[$inst getMaster] isSequential]} {
        lappend entry [clock_root [[$inst findITerm CLK] getNet]]
    }
    dict lappend free $master $entry
}
dict for {master entries} $free { puts "edit: [llength $entries] free spares of $master" }

# a spare by choice: the nearest free one of its master to a point, or the next ones after it
proc take_spare {master point {clock ""}} {
    global free eco
    set candidates {}
    foreach entry [dict get $free $master] {
        lassign $entry inst place spare_clock
        if {$clock ne "" && $spare_clock ne $clock} continue
        lappend candidates [list [distance $place $point] $inst]
    }
    if {![llength $candidates]} { error "edit: no free spare of $master[expr {$clock ne "" ? " on $clock" : ""}]" }
    set candidates [lsort -integer -index 0 $candidates]
    set rank [expr {[dict exists $eco(choice) $master] ? [dict get $eco(choice) $master] : 0}]
    set inst [lindex $candidates [expr {min($rank, [llength $candidates] - 1)}] 1]
    dict set free $master [lsearch -all -inline -not -index 0 [dict get $free $master] $inst]
    return $inst
}

# Changed nets are kept for the route stage. Used spares lose their dont_touch, and their tie net
# may take or lose a pin with its flag lifted for the moment.
set touched [dict create]
proc reconnect {iterm net} {
    foreach held_net [list [$iterm getNet] $net] {
        if {$held_net ne "NULL"} {
            $held_net setDoNotTouch 0
            dict set ::touched [$held_net getName] 1
        }
    }
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch $held_inst
}

# patch inputs: base nets, or the output of a new register's spare flip-flop
set leaf_nets [dict create]
set leaf_points [dict create]
set far_points [dict create]
dict for {port leaf} $eco_inputs {
    lassign $leaf kind name
    if {$kind eq "net"} {
        set net [find_net $name]
        dict set leaf_nets $port $net
        # a net of many loads, such as a reset's tree, runs everywhere, so its driver places nothing
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] <= $eco(place_fanout)} {
            dict set leaf_points $port [centre [$driver getInst]]
        } elseif {$driver ne "NULL"} {
            dict set far_points $port [centre [$driver getInst]]
        }
    }
}

# the patch's nets, new wires named after their function
set patch_nets [dict create]
proc patch_net {name} {
    global patch_nets block eco
    if {![dict exists $patch_nets $name]} {
        set net [odb::dbNet_create $block "$eco(prefix)$name"]
        dict set patch_nets $name $net
        dict set ::touched [$net getName] 1
    }
    dict get $patch_nets $name
}

# where each patch output goes: a new register, or the loads of a base net
set output_points [dict create]
set register_of [dict create]
set replaced [dict create]
foreach function $eco_functions {
    lassign $function kind name detail output
    if {$kind eq "register"} {
        dict set register_of $output [list $name $detail]
    } else {
        set net [find_net $name]
        set loads {}
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            lappend points [centre [$iterm getInst]]
        }
        dict set replaced $output [list $net $loads]
        dict set output_points $output [centroid $points]
    }
}

# the patch inputs behind a net of the mapped patch
proc inputs_behind {net} {
    global eco_gates eco_inputs
    if {[dict exists $eco_inputs $net]} { return [list $net] }
    set found {}
    foreach gate $eco_gates {
        lassign $gate name master pins
        if {[dict get $pins Y] ne $net} continue
        dict for {pin input} $pins {
            if {$pin ne "Y"} { lappend found {*}[inputs_behind $input] }
        }
    }
    lsort -unique $found
}

# each new register takes the spare flip-flop of its clock nearest to the base nets of its function
set used {}
set register_spares [dict create]
dict for {output entry} $register_of {
    lassign $entry name clock
    set points {}
    foreach port [inputs_behind $output] {
        if {[dict exists $leaf_points $port]} { lappend points [dict get $leaf_points $port] }
    }
    # and the loads of each replaced net whose new function reads this register
    dict for {port leaf} $eco_inputs {
        if {$leaf ne [list register $name]} continue
        dict for {other entry} $replaced {
            if {$port in [inputs_behind $other]} { lappend points [dict get $output_points $other] }
        }
    }
    set point [centroid $points]
    set spare [take_spare $eco(flop_master) $point $clock]
    lappend used $spare
    dict set register_spares $name $spare
    reconnect [$spare findITerm D] [patch_net $output]
    dict set output_points $output [centre $spare]
    puts "edit: $name on [$spare getName] ($clock)"
}
dict for {port leaf} $eco_inputs {
    lassign $leaf kind name
    if {$kind ne "register"} continue
    set spare [dict get $register_spares $name]
    dict set leaf_nets $port [[$spare findITerm QN] getNet]
    dict set leaf_points $port [centre $spare]
}

# gates in order from the patch inputs, each bound to the nearest free spare of its master to the
# places of what it connects
set placed_gates [dict create]
set left $eco_gates
set stuck 0
while {[llength $left]} {
    set progress 0
    set later {}
    foreach gate $left {
        lassign $gate name master pins
        set points {}
        set ready 1
        foreach {pin net} $pins {
            if {[dict exists $leaf_points $net]} {
                lappend points [dict get $leaf_points $net]
            } elseif {$stuck && [dict exists $far_points $net]} {
                lappend points [dict get $far_points $net]
            } elseif {[dict exists $output_points $net]} {
                # the loads of a replaced net count three times, so its last gate sits by them
                set weight [expr {$pin eq "Y" && [dict exists $replaced $net] ? 3 : 1}]
                for {set copy 0} {$copy < $weight} {incr copy} { lappend points [dict get $output_points $net] }
            } elseif {[string match 1'b* $net]} {
            } elseif {[dict exists $placed_gates $net]} {
                lappend points [dict get $placed_gates $net]
            } elseif {$pin ne "Y"} {
                set ready 0
            }
        }
        if {!$ready || ![llength $points]} {
            lappend later $gate
            continue
        }
        set spare [take_spare $master [centroid $points]]
        lappend used $spare
        set place [centre $spare]
        foreach {pin net} $pins {
            set iterm [$spare findITerm $pin]
            if {$net eq "1'b0"} continue
            if {$net eq "1'b1"} { error "edit: $name needs a constant 1, which the spares' tie cells do not give" }
            if {[dict exists $leaf_nets $net]} {
                reconnect $iterm [dict get $leaf_nets $net]
            } else {
                reconnect $iterm [patch_net $net]
                if {$pin eq "Y"} { dict set placed_gates $net $place }
            }
        }
        puts [format "edit: %s %s on %s at %.2f %.2f um" $name $master [$spare getName] \
            [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
        set progress 1
    }
    if {!$progress && $stuck} { error "edit: [llength $later] gates of the patch have no place to start from" }
    set stuck [expr {!$progress}]
    set left $later
}

# replaced base nets hand their loads to the patch outputs
dict for {output entry} $replaced {
    lassign $entry net loads
    foreach iterm $loads { reconnect $iterm [patch_net $output] }
    puts "edit: [llength $loads] loads of [$net getName] moved to $eco(prefix)$output"
}

# a used spare is an ordinary cell from now on; its tie cell keeps the pins it still holds
foreach spare $used { $spare setDoNotTouch 0 }

# timing with the spares' wires, on the placement's estimate as before the edit
estimate_parasitics -placement

# A new register whose data arrives too early at FF for its hold, as a crossing from a port or the
# other clock can, takes a spare buffer before its D, the nearest free one, up to the count set.
set hold_buffers {}
dict for {name spare} $register_spares {
    for {set count 0} {$count < $eco(hold_buffers)} {incr count} {
        set pin [get_pins [$spare getName]/D]
        set slack [get_property $pin slack_min]
        if {$slack >= $eco(hold_target)} break
        set buffer [take_spare $eco(hold_buffer) [centre $spare]]
        lappend used $buffer
        lappend hold_buffers $buffer
        set data [[$spare findITerm D] getNet]
        set delayed [patch_net "hold_[llength $hold_buffers]"]
        reconnect [$buffer findITerm A] $data
        reconnect [$buffer findITerm Y] $delayed
        reconnect [$spare findITerm D] $delayed
        estimate_parasitics -placement
        puts [format "edit: %s hold %.1f ps, %s before its D" $name $slack [$buffer getName]]
    }
}

set after(setup) [worst_slack -max -scene slow]
set after(hold) [worst_slack -min -scene fast]

set out [open $build/reports/eco_edit.txt w]
puts $out [format "setup before  WNS %.1f ps routed, %.1f ps estimated (slow)" $before(setup_routed) $before(setup)]
puts $out [format "hold before   WNS %.1f ps routed, %.1f ps estimated (fast)" $before(hold_routed) $before(hold)]
puts $out [format "after         setup %.1f ps, hold %.1f ps estimated" $after(setup) $after(hold)]
puts $out "cells added   0"
puts $out "spares used   [llength $used], [llength $hold_buffers] of them hold buffers"
puts $out "nets changed  [dict size $touched]"
puts $out "\nspares used"
foreach spare $used {
    lassign [centre $spare] x y
    puts $out [format "  %-24s %-22s %8.3f %8.3f" [$spare getName] [[$spare getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $out "\nnets changed"
foreach name [lsort [dict keys $touched]] { puts $out "  $name" }
close $out

# paths through the patch at both corners
set patch_pins {}
foreach spare $used {
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend patch_pins [get_pins [$spare getName]/[[$iterm getMTerm] getName]] }
    }
}
report_checks -path_delay max -scenes slow -through $patch_pins -group_path_count 10 -format full > $build/reports/eco_edit_setup_paths.txt
report_checks -path_delay min -scenes fast -through $patch_pins -group_path_count 10 -format full > $build/reports/eco_edit_hold_paths.txt
puts [exec cat $build/reports/eco_edit.txt]

set out [open $build/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
# the chains are the base's, since every used spare flip-flop keeps its place on them
file copy -force $::env(BASE_BUILD_DIR)/scan_chains.txt $build/scan_chains.txt

# the register that each used spare flip-flop holds, for the equivalence check's pairing
set out [open $build/eco_registers.txt w]
dict for {name spare} $register_spares { puts $out "[$spare getName] $name" }
close $out
set out [open $build/eco_cells.txt w]
puts $out [join [lmap spare $used { $spare getName }] \n]
close $out
save_stage eco_edit
