source [file join [file dirname [info script]] common.tcl]

read_physical
read_verilog $::env(NETLIST)
link_design kernite_rqt
read_timing $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$tech(scan_twins)]

# cell area by band, flops at their scan twins' size
foreach band [concat $flow(bands) top] {
    set cell_area($band) 0.0
    set macro_area($band) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set band [band_of [$inst getName]]
    if {$band eq ""} { set band top }
    if {[$master isBlock]} {
        set macro_area($band) [expr {$macro_area($band) + [master_area $master]}]
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set cell_area($band) [expr {$cell_area($band) + [master_area $master]}]
}
set cells 0.0
set macros 0.0
foreach band [concat $flow(bands) top] {
    set cells [expr {$cells + $cell_area($band)}]
    set macros [expr {$macros + $macro_area($band)}]
    puts [format "floorplan: band %-9s cells %9.1f um2 macros %7.1f um2" $band $cell_area($band) $macro_area($band)]
}

# the outline by the plan's rule for this netlist: core of the cells and macros at the starting
# utilization, on whole rows and columns, die twice as wide as tall with the core margin around
set margin $flow(core_margin)
set core_area [expr {($cells + $macros) / $flow(utilization)}]
set aspect $flow(aspect)
set sum [expr {2.0 * $margin * (1.0 + $aspect)}]
set rule_height [expr {($sum + sqrt($sum * $sum - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
set best 1e9
set steps [expr {($rule_height - 2.0 * $margin) / $flow(row_step)}]
foreach count [list [expr {floor($steps)}] [expr {ceil($steps)}]] {
    set rows_height [expr {$flow(row_step) * $count}]
    set rows_width [expr {$flow(column_step) * round($core_area / $rows_height / $flow(column_step))}]
    set error [expr {abs(($rows_width + 2.0 * $margin) / ($rows_height + 2.0 * $margin) - $aspect)}]
    if {$error < $best} {
        set best $error
        set rule_die [list [expr {$rows_width + 2.0 * $margin}] [expr {$rows_height + 2.0 * $margin}]]
    }
}
puts [format "floorplan: outline by the rule for this netlist %.3f x %.3f um" {*}$rule_die]

# the configuration's fixed outline, core inside the margin; until it is fixed, the rule's
if {[info exists flow(die)]} {
    lassign $flow(die) die_width die_height
} else {
    puts "floorplan: no fixed outline in this configuration's settings, so the rule's is used"
    lassign $rule_die die_width die_height
}
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tech(platform)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%% against %.0f%% planned" \
    $die_width $die_height $core_width $core_height [expr {100.0 * ($cells + $macros) / ($core_width * $core_height)}] \
    [expr {100.0 * $flow(utilization)}]]

# band widths at an even density, then widened where their macros need room
set stacked [expr {$die_height >= $flow(stack_height)}]
lassign [dict get $tech(macro_sizes) fakeram_256x64] ram_width ram_height
lassign [dict get $tech(macro_sizes) fakeregfile_64x64] file_width file_height
set pin_room [expr {$flow(macro_halo) + $flow(hold_room)}]
set gap [expr {max($flow(tap_row) + 2.0 * $flow(macro_halo), 2.0 * $pin_room + $flow(macro_halo))}]
if {$stacked} {
    set least(west) [expr {$ram_width + $pin_room + $flow(channel)}]
} else {
    set least(west) [expr {2.0 * $ram_width + $gap + $pin_room + $flow(channel)}]
}
set least(east) $least(west)
set least(transpose) [expr {2.0 * ($file_width + $flow(macro_halo)) + $gap}]
set least(column) 0.0
set least(row) 0.0
set content [expr {$cells + $macros - $cell_area(top)}]
set fixed 0.0
set free 0.0
foreach band $flow(bands) {
    set width($band) [expr {$core_width * ($cell_area($band) + $macro_area($band)) / $content}]
    if {$width($band) < $least($band)} {
        set width($band) $least($band)
        set fixed [expr {$fixed + $width($band)}]
        set widened($band) 1
    } else {
        set free [expr {$free + $width($band)}]
    }
}
set scale [expr {($core_width - $fixed) / $free}]
set left $core_left
foreach band $flow(bands) {
    if {![info exists widened($band)]} { set width($band) [expr {$width($band) * $scale}] }
    set band_left($band) $left
    set left [expr {$left + $width($band)}]
    set band_right($band) $left
    if {[info exists flow(band_edges)]} {
        set index [lsearch $flow(bands) $band]
        puts [format "floorplan: band %-9s x %8.3f to %8.3f by the areas" $band $band_left($band) $band_right($band)]
        set band_left($band) [lindex $flow(band_edges) $index]
        set band_right($band) [lindex $flow(band_edges) [expr {$index + 1}]]
    }
    puts [format "floorplan: band %-9s x %8.3f to %8.3f" $band $band_left($band) $band_right($band)]
}

# macro origin onto the track grid, away from its edge
proc snap {value phase step toward} {
    set units [expr {($value - $phase) / $step}]
    set units [expr {$toward > 0 ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    expr {$units * $step + $phase}
}

# macros
set step $flow(track_step)
set pair_index [dict create]
foreach {name band edge facing} $flow(macros) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no macro $name" }
    lassign [dict get $tech(macro_sizes) [[$inst getMaster] getName]] macro_width macro_height
    set orient [expr {$facing eq "east" ? "MY" : "R0"}]
    set count [expr {[dict exists $pair_index $band$facing] ? [dict get $pair_index $band$facing] : 0}]
    dict set pair_index $band$facing [expr {$count + 1}]
    if {!$stacked && $band ne "transpose"} {
        set edge north
        set shift [expr {$count * ($macro_width + $gap)}]
    } else {
        set shift 0.0
    }
    if {$facing eq "east"} {
        set x [snap [expr {$band_left($band) + $shift}] [expr {0.024 - $macro_width}] $step 1]
    } else {
        set x [snap [expr {$band_right($band) - $macro_width - $shift}] 0.0 $step -1]
    }
    if {$edge eq "north"} {
        set y [snap [expr {$core_top - $macro_height}] 0.0 $step -1]
    } else {
        set y [snap $core_bottom 0.0 $step 1]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # hold buffers' room along the pins
    if {$facing eq "east"} {
        set x1 [expr {$x + $macro_width + $flow(macro_halo)}]
    } else {
        set x1 [expr {$x - $pin_room}]
    }
    create_blockage -region [list $x1 $y [expr {$x1 + $flow(hold_room)}] [expr {$y + $macro_height}]] -soft
    set macro_box($name) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    puts [format "floorplan: %-36s %s at %.3f %.3f" $name $orient $x $y]
}

# rows, taps
tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -distance $flow(tap_distance) \
    -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo) \
    -row_min_width $flow(tap_row)

# A configuration with a pin table keeps another layout's pins. Each is placed on its layer, at its
# place and size, and fixed whatever its status in the table, so no later stage moves it. The stage
# ends here, since the pins from the bands below would move them.
if {[info exists flow(pin_table)]} {
    set units [$block getDbUnitsPerMicron]
    set in [open $flow(pin_table)]
    set rows [split [read $in] \n]
    close $in
    set tabled [dict create]
    foreach row $rows {
        if {$row eq "" || [string index $row 0] eq "#"} continue
        lassign $row name direction layer x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: $name of $flow(pin_table) is no port of the netlist" }
        if {[$bterm getIoType] ne $direction} {
            error "floorplan: $name is [$bterm getIoType] in the netlist and $direction in $flow(pin_table)"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
            -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]

        # the pin as placed against its row, in database units
        set wanted [list $layer]
        foreach value [list $x_min $y_min $x_max $y_max] { lappend wanted [expr {round($value * $units)}] }
        lappend wanted FIRM
        set found {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$bpin getPlacementStatus]]
            }
        }
        if {$found ne [list $wanted]} { error "floorplan: $name is placed as $found, where its row asks for $wanted" }
        dict set tabled $name 1
    }
    foreach bterm [$block getBTerms] {
        if {![dict exists $tabled [$bterm getName]]} { error "floorplan: port [$bterm getName] has no row in $flow(pin_table)" }
    }
    puts "floorplan: [dict size $tabled] pins from $flow(pin_table), each fixed"
    save_stage floorplan
    exit
}

# streams in the channels between the banks, the rest on the south edge
proc free_spans {edge lo hi {keep {}} {macros 1}} {
    global macro_box core_left core_right core_bottom core_top pin_room
    set taken $keep
    foreach name [expr {$macros ? [array names macro_box] : {}}] {
        lassign $macro_box($name) x1 y1 x2 y2
        switch $edge {
            left   { if {$x1 > $core_left + 0.1} continue; lappend taken [list $y1 $y2] }
            right  { if {$x2 < $core_right - 0.1} continue; lappend taken [list $y1 $y2] }
            bottom { if {$y1 > $core_bottom + 0.1} continue; lappend taken [list $x1 $x2] }
        }
    }
    set spans [list [list $lo $hi]]
    foreach span $taken {
        set a [expr {[lindex $span 0] - $pin_room}]
        set b [expr {[lindex $span 1] + $pin_room}]
        set kept {}
        foreach span $spans {
            lassign $span s e
            if {$b <= $s || $a >= $e} { lappend kept $span; continue }
            if {$a > $s} { lappend kept [list $s $a] }
            if {$b < $e} { lappend kept [list $b $e] }
        }
        set spans $kept
    }
    return [lsort -real -index 0 $spans]
}

proc widest {spans} {
    set best {}
    foreach span $spans {
        if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
    }
    return $best
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set west [widest [free_spans left $core_bottom $core_top]]
set east [widest [free_spans right $core_bottom $core_top]]
set_io_pin_constraint -pin_names [port_names $flow(pins_west)] -region [format "left:%.3f-%.3f" {*}$west]
set_io_pin_constraint -pin_names [port_names $flow(pins_east)] -region [format "right:%.3f-%.3f" {*}$east]

set middle [expr {$die_width / 2.0}]
set centre [list [expr {$middle - 8.0}] [expr {$middle + 8.0}]]
place_pin -pin_name clk -layer $flow(pin_layer_vertical) -location [list $middle 0] -force_to_die_boundary
set_io_pin_constraint -pin_names {cfg_clk rst_n cfg_rst_n scan_en} -region [format "bottom:%.3f-%.3f" {*}$centre]

set axi [port_names {s_axil_*}]
set config [widest [free_spans bottom $band_left(west) $band_right(west)]]
set config_hi [expr {[lindex $config 1] - 2.0}]
set config [list [expr {max([lindex $config 0], $config_hi - 3.0 * [llength $axi] * 2 * $flow(track_step))}] $config_hi]
set_io_pin_constraint -pin_names $axi -region [format "bottom:%.3f-%.3f" {*}$config]

# scan ports, the configuration chain beside the axi4-lite pins
# the core chains may sit below a macro, whose obstructions end under the vertical pin layer
proc scan_pins {chain x} {
    global flow
    place_pin -pin_name "scan_in\[$chain\]" -layer $flow(pin_layer_vertical) -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $flow(pin_layer_vertical) -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
}
scan_pins $flow(config_chain) [expr {[lindex $config 1] + 0.75}]
set spans [free_spans bottom $core_left $core_right [list $config $centre] 0]
set length 0.0
foreach span $spans { set length [expr {$length + [lindex $span 1] - [lindex $span 0] - 1.0}] }
set core_chains [expr {$flow(chains) - 1}]
set chain 0
set passed 0.0
foreach span $spans {
    lassign $span lo hi
    while {$chain < $core_chains} {
        set x [expr {$lo + ($chain + 0.5) * $length / $core_chains - $passed}]
        if {$x > $hi - 1.0} break
        scan_pins $chain $x
        incr chain
    }
    set passed [expr {$passed + $hi - $lo - 1.0}]
}
place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical)

save_stage floorplan
