source [file join [file dirname [info script]] common.tcl]

open_stage place $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock domain
set scan_masters [lsort -unique [dict values $tech(scan_twins)]]
set config_flops {}
foreach cell [all_registers -clock cfg_clk -cells -edge_triggered] {
    dict set config_flops [get_full_name $cell] 1
}

# the database escapes brackets in names, the timer does not
proc plain {name} { string map {\\ {}} $name }
set flops(core) {}
set flops(config) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [expr {[dict exists $config_flops [plain [$inst getName]]] ? "config" : "core"}]
    lappend flops($domain) [concat [list $inst] [centre $inst]]
}
puts "scan_stitch: [llength $flops(core)] clk flops, [llength $flops(config)] cfg_clk flops"

# a chain goes up the west half of its flops and comes back down the east half, so it starts
# and ends near its ports on the south edge
proc chain_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lmap member [concat $west $east] { lindex $member 0 }
}

# core chains in strips of equal count, west to east
set core_chains [expr {$flow(chains) - 1}]
set sorted [lsort -integer -index 1 $flops(core)]
set total [llength $sorted]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set chains($chain) [chain_order [lrange $sorted $start [expr {$end - 1}]]]
    set start $end
}
set chains($flow(config_chain)) [chain_order $flops(config)]

# scan_in to the first SI, each QN to the next SI, the last QN to scan_out
hold_spare_flops 0
set order [open $build/scan_chains.txt w]
puts $order "# chain clock scan_in scan_out length, then one flop a line in shift order from scan_in"
puts $order "# every flop is inverting, QN holds the complement of what SI took"
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set members $chains($chain)
    set clock [expr {$chain == $flow(config_chain) ? "cfg_clk" : "clk"}]
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $in connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_[$inst getName]"]
    }

    # the output was tied off in the netlist
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    # a buffer at the port, so the last flop drives no output pin directly
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $out connect $port_net
    set pin [$out getBBox]
    $port_buffer setLocation [$pin xMin] [expr {[$pin yMax] + round(2.0 * $flow(core_margin) * [$block getDbUnitsPerMicron])}]
    $port_buffer setPlacementStatus PLACED

    puts $order "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members { puts $order [plain [$inst getName]] }
}
close $order
set lengths [lmap chain [lsort -integer [array names chains]] { llength $chains($chain) }]
puts "scan_stitch: chain lengths $lengths"

# scan_en tree, a buffer for each cluster of loads, level by level
set scan_en [$block findNet scan_en]
$scan_en setDoNotTouch 0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $limit] [split_loads [lrange $loads $half end] $limit]
}
set level 0
set tree {}
while {1} {
    set loads {}
    foreach iterm [$scan_en getITerms] {
        lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
    }
    if {[llength $loads] <= $flow(scan_en_fanout)} break
    set index 0
    foreach cluster [split_loads $loads $flow(scan_en_fanout)] {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]] / double([llength $cluster]))}]
        foreach load $cluster {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        incr index
    }
    puts "scan_stitch: scan_en level $level, $index buffers"
    incr level
}

hold_spare_flops 1

# repairs leave the tree as built
foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
$scan_en setDoNotTouch 1
global_connect

# legalise the new buffers, then repair what the scan wiring added
detailed_placement
set_gate_clock_lead
estimate_parasitics -placement
repair_design
repair_setup $tech(margin_place) place
detailed_placement
check_placement

save_stage placed
