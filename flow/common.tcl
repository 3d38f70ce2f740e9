set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_HOOKS)
set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

proc set_layers {} {
    global flow
    set top [lindex $flow(signal_layers) 1]
    set_routing_layers -signal M2-$top -clock M4-$top
}

# the layer table scaled for the estimate from global routes, both R and C as the wire length
proc scale_layer_rc {scale} {
    if {$scale == 1.0} return
    set in [open $::env(TECH_DIR)/rc.tcl]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
        }
    }
}

proc read_physical {} {
    global tech
    read_lef -tech $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef -library $lef }
}

# slow corner for setup, fast corner for hold, macros' typical view in both
proc read_libraries {} {
    global tech
    define_corners slow fast
    foreach lib [concat $tech(libs_slow) $tech(macro_libs)] { read_liberty -corner slow $lib }
    foreach lib [concat $tech(libs_fast) $tech(macro_libs)] { read_liberty -corner fast $lib }
}

proc read_timing {sdc} {
    global tech
    read_libraries
    read_sdc $sdc
    source $::env(TECH_DIR)/rc.tcl
    set_dont_use $tech(dont_use)
    set_dont_use [get_lib_cells $tech(slvt)]
}

# LVT and RVT first, SLVT only where the setup margin is still missed. In the stages listed in
# flow(repair_few_cells) the repair changes a few cells at a time on the paths under the margin, and
# does not size the whole netlist again for area, which would take back slack that an earlier stage
# bought and that its margin counts on.
proc repair_setup_once {margin stage} {
    global flow
    if {$stage in $flow(repair_few_cells)} {
        repair_setup_few_cells $margin
    } else {
        repair_timing -setup -setup_margin $margin
    }
}

# With budgets by stage in flow(slvt_budget), SLVT comes only from the counted swap below, and the
# repair itself never picks it. The swap ends the stage's setup repair, since a repair after it, barred
# from SLVT, sized about half of the swapped cells back to LVT.
proc repair_setup {margin stage} {
    global tech flow
    set_dont_use [get_lib_cells $tech(slvt)]
    repair_setup_once $margin $stage
    if {[worst_slack -max] >= $margin} return
    if {$flow(slvt_budget) ne ""} {
        swap_slvt_on_cones $margin [dict get $flow(slvt_budget) $stage] $stage
    } else {
        unset_dont_use [get_lib_cells $tech(slvt)]
        repair_setup_once $margin $stage
        set_dont_use [get_lib_cells $tech(slvt)]
    }
}

# standard cells of the logic, and how many of them are SLVT
proc slvt_count {} {
    global tech
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match $tech(slvt) $master]} { incr slvt }
    }
    list $slvt $cells
}

# Logic cells on the setup paths under the margin go to their SLVT twins, the cells of the worst
# paths first, and the swap stops at the budget's share of all cells. Registers and clock gates
# keep their Vt, since the scan swap and the tree depend on their masters.
proc swap_slvt_on_cones {margin budget stage} {
    global tech build
    lassign [slvt_count] slvt cells
    set limit [expr {int(floor($budget * $cells))}]
    set start $slvt
    set before [worst_slack -max]
    for {set round 1} {$round <= 8} {incr round} {
        if {[worst_slack -max] >= $margin || $slvt >= $limit} break
        set slack_of [dict create]
        set inst_of [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max $margin -scenes slow] {
            set slack [get_property $path slack]
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst eq ""} continue
                set name [get_full_name $inst]
                dict set inst_of $name $inst
                if {![dict exists $slack_of $name] || [dict get $slack_of $name] > $slack} { dict set slack_of $name $slack }
            }
        }
        set swaps 0
        foreach {name slack} [lsort -stride 2 -index 1 -real $slack_of] {
            if {$slvt >= $limit} break
            set inst [dict get $inst_of $name]
            set master [get_property $inst ref_name]
            if {[string match $tech(slvt) $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} continue
            set twin [regsub {_(L|R)$} $master _SL]
            if {$twin eq $master || [get_lib_cells -quiet */$twin] eq ""} continue
            replace_cell $inst $twin
            incr slvt
            incr swaps
        }
        puts [format "slvt %s round %d: %d cells on %d paths' cones swapped, %d of %d cells SLVT (%.2f%%, budget %.0f%%)" \
            $stage $round $swaps [dict size $slack_of] $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $budget}]]
        if {!$swaps} break
        if {$stage eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
    }
    report_slvt $stage $start $before
}

# the share of SLVT by unit after a stage's swap
proc report_slvt {stage start before} {
    global tech build
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set name [$inst getName]
        set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "top"}]
        if {![dict exists $units $unit]} { dict set units $unit {0 0} }
        lassign [dict get $units $unit] count slvt
        dict set units $unit [list [incr count] [expr {$slvt + [string match $tech(slvt) $master]}]]
    }
    lassign [slvt_count] slvt cells
    set out [open $build/reports/slvt_$stage.txt w]
    puts $out [format "setup WNS %.1f ps before the swap, %.1f ps after; SLVT cells %d before, %d after, of %d (%.2f%%)" \
        $before [worst_slack -max] $start $slvt $cells [expr {100.0 * $slvt / $cells}]]
    puts $out [format "%-22s %8s %8s %8s" unit cells SLVT share]
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] count part
        puts $out [format "%-22s %8d %8d %7.2f%%" $unit $count $part [expr {100.0 * $part / $count}]]
    }
    close $out
    puts [exec cat $build/reports/slvt_$stage.txt]
}

# the clock gates' lead under ideal clocks (flow(gate_clock_lead)): each gate's clock pin gets that
# much less latency, and its output none, so its registers keep the ideal clock
proc set_gate_clock_lead {} {
    global flow
    if {$flow(gate_clock_lead) == 0} return
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_clock_latency [expr {-$flow(gate_clock_lead)}] [get_pins -of_objects $gates -filter "name == CLK"]
    set_clock_latency 0 [get_pins -of_objects $gates -filter "name == GCLK"]
    puts [format "clock gates: %d timed %.0f ps ahead of their registers" [llength $gates] $flow(gate_clock_lead)]
}

proc open_stage {name sdc} {
    read_db $::build/$name.odb
    read_timing $sdc
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# replaces the design's name in a written view, line by line; a view without the line fails
proc rename_design_in {path pattern replacement} {
    set in [open $path]
    set text [read $in]
    close $in
    set count [regsub -all -line -- $pattern $text $replacement text]
    if {$count == 0} { error "rename_design_in: no line of $path matches $pattern" }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Spare cells are dont_touch, which also bars connecting their pins, so the scan stitch and the
# tree lift it on the spare flip-flops while they connect them.
proc hold_spare_flops {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch $held }
    }
}

# cell area as the floorplan check counts it: flops at their scan twins' size, no macros or taps
proc scan_cell_area {} {
    global tech
    set db [ord::get_db]
    set twins [dict create {*}$tech(scan_twins)]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tech(tap_cell)} continue
        if {[dict exists $twins [$master getName]]} { set master [$db findMaster [dict get $twins [$master getName]]] }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc band_of {name} {
    global flow
    foreach band $flow(bands) {
        foreach prefix $flow(band_$band) {
            if {[string match $prefix.* $name]} { return $band }
        }
    }
    return ""
}

# figures of a stage on the parasitics in hand, into reports/NAME.txt
proc report_stage {name} {
    global build stage_start
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [$master getName]
        if {[string match FILLER* $kind]} continue
        if {[$master isBlock] || [string match TAPCELL* $kind]} {
            set fixed_area [expr {$fixed_area + [master_area $master]}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    file mkdir $build/reports
    set out [open $build/reports/$name.txt w]
    puts $out [format "stage         %s" $name]
    puts $out [format "setup         WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
    puts $out [format "hold          WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    puts $out [format "hold slow     WNS %.1f ps" [worst_slack -min -scene slow]]
    puts $out [format "cells         %d, %.1f um2 without taps and macros" $cells $cell_area]
    puts $out [format "utilization   %.1f%%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
    puts $out [format "runtime       %d s" [expr {[clock seconds] - $stage_start}]]
    close $out
    set in [open $build/reports/$name.txt]
    puts [read $in]
    close $in
}
