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

proc repair_setup {margin stage} {
    global tech flow
    set_dont_use [get_lib_cells $tech(slvt)]
    repair_setup_once $margin $stage
    if {[worst_slack -max] < $margin} {
        unset_dont_use [get_lib_cells $tech(slvt)]
        repair_setup_once $margin $stage
        set_dont_use [get_lib_cells $tech(slvt)]
    }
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
