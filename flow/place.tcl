source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap $::env(SDC)
set_layers

# the scan enable tree is built after placement, so placement and repair leave its net alone
set_dont_touch [get_nets scan_en]

# the cells as the floorplan check counts them, before placement adds any, for the spares' area
set floorplan_cell_area [scan_cell_area]

# global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $flow(place_density)

# The placer sees no clock net, so it puts each clock gate beside its enable logic, often a band
# away from its registers, and the tree below a gate of a few hundred registers is deep. The gate's
# clock then arrives up to 150 ps ahead of its registers', which its enable path loses. Each gate
# is split into copies on the same clock, enable and test enable, one for each compact group of at
# most flow(gate_registers) registers, placed at the group's centre.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]
}

if {$flow(gate_registers) > 0} {
    set block [ord::get_db_block]
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""} }] ?*]
    foreach gate $gates {
        set clock_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach sink [$clock_net getITerms] {
            if {[$sink isOutputSignal]} continue
            lassign [[$sink getInst] getLocation] x y
            # a macro's gate goes beside the clock pin
            if {[[[$sink getInst] getMaster] isBlock]} {
                set box [$sink getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $sink $x $y]
        }
        set groups [split_sinks $sinks $flow(gate_registers)]
        # an ICGx1 drives a macro clock pin with 0.385 ns of slew against the limit of 0.32
        if {[llength $sinks] == 1 && [[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} {
            $gate swapMaster [[ord::get_db] findMaster $flow(macro_gate_cell)]
        }
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach sink $group {
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
                foreach pin {CLK ENA SE} {
                    set net [[$gate findITerm $pin] getNet]
                    set held [$net isDoNotTouch]
                    $net setDoNotTouch 0
                    [$copy findITerm $pin] connect $net
                    $net setDoNotTouch $held
                }
                set net [odb::dbNet_create $block "[$clock_net getName]_$index"]
                $net setSigType [$clock_net getSigType]
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
        puts [format "place: %s split into %d gates for its %d registers" [$gate getName] [llength $groups] [llength $sinks]]
    }
}

# spare clusters, where the configuration asks for them
if {[info exists flow(spare_mix)]} {
    source [file join [file dirname [info script]] spares.tcl]
}

# repair on the placement
set_gate_clock_lead
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup $tech(margin_place) place
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
save_stage place
