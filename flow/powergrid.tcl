source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, mesh on M8 and M9 joined to the rails by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M8 runs along the rails, so its straps are kept narrow and laid between two rails. A strap over
# a rail would stop that rail's stacks to M9, whichever net it carries. The offset places the
# strap's centre line midway between the rails, as closer to either its cuts crowd the stacks' own.
set width $flow(mesh_m8_width)
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$tech(row_height) - $width}] \
    -pitch $flow(mesh_m8_pitch) -offset [expr {$tech(row_height) / 2.0}]
set width $flow(mesh_m9_width)
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$flow(mesh_m9_pitch) / 2.0 - $width}] \
    -pitch $flow(mesh_m9_pitch) -offset [expr {$flow(mesh_m9_pitch) / 4.0 - $width / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
# wider cut pitches than the default keep the stacked vias apart as the deck asks, and two columns
# keep the stacks' pads on M7 within its width limit of 0.64 um
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' M4 supply pins join the mesh through via stacks where the M9 straps cross them.
# A stack's V5 is a single cut whatever the options, because the kit's M5-M6 rule allows only
# 24 nm and 32 nm pads there. The register files therefore take more stacks instead: the M9
# pitch gives each net at least two crossings of every pin, and their stacks get four columns.
set halo [lrepeat 4 $flow(macro_halo)]
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo $halo
add_pdn_connect -grid rams -layers {M4 M9} -cut_pitch {0.34 0.08} -max_columns 2

# cuts at 0.114 um meet the V4 to V8 spacings, and four columns keep the M7 pad under 0.64 um
define_pdn_grid -name files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $halo
add_pdn_connect -grid files -layers {M4 M9} -cut_pitch {0.114 0.08} -max_columns 4

pdngen

# Where a macro grid's edge cuts an M9 strap, the rails' stacks on the strap's remnant outside the
# grid are narrow, and the M8 straps start right beside their M8 pads (M8.S.5, spacing to an 80 nm
# strap end). Every via and fill centred on a remnant is taken out, and the rails there are fed from
# the full stacks beside it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($flow(macro_halo) * $units)}]
set remnants {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        foreach strap $straps {
            lassign $strap left right
            if {$left < $x1 && $right > $x1} { lappend remnants [list $net $left $x1 $y1 $y2] }
            if {$left < $x2 && $right > $x2} { lappend remnants [list $net $x2 $right $y1 $y2] }
        }
    }
}
set removed 0
foreach remnant $remnants {
    lassign $remnant net x1 x2 y1 y2
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "powergrid: [llength $remnants] strap remnants beside macro grids, $removed vias and fills removed"

# M9 straps of each net over every supply pin of each register file, fewest per macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set transform [$inst getTransform]
    set counts {}
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
            }
        }
        set fewest ""
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                set count 0
                foreach strap $straps {
                    lassign $strap left right bottom top
                    if {$left >= [$rect xMin] && $right <= [$rect xMax] && $bottom <= [$rect yMin] && $top >= [$rect yMax]} { incr count }
                }
                if {$fewest eq "" || $count < $fewest} { set fewest $count }
            }
        }
        lappend counts "$net $fewest"
    }
    puts "powergrid: [$inst getName] M9 straps over each supply pin, fewest: [join $counts {, }]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage powergrid
