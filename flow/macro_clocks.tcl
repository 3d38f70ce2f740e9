source [file join [file dirname [info script]] common.tcl]

# clock arrival at each macro clock pin against the registers' mean at one corner, on the
# finished layout with the parasitics that make check-views extracted
set corner $::env(CORNER)
set spef $::env(VIEWS_CHECK_DIR)/$corner/kernite_rqt.spef
if {![file exists $spef]} {
    puts "FAIL inputs: $spef is missing (make check-views extracts it)"
    exit 1
}
read_db $build/final/kernite_rqt.odb
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set sum 0.0
set count 0
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$sum / $count}]

set macros [get_cells -filter "ref_name =~ fake*"]
set pins [get_pins -of_objects $macros -filter "name =~ *clk"]
if {[llength $pins] == 0} {
    puts "FAIL no macro clock pin found"
    exit 1
}
set rows {}
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend rows [list [get_full_name $pin] $arrival]
}
set channel [open $::env(MACRO_CLOCKS) a]
foreach row [lsort -index 0 $rows] {
    lassign $row name arrival
    puts $channel [format "   * - ``%s``\n     - %s\n     - %.1f\n     - %.1f\n     - %+.1f" \
        $name $corner $arrival $mean [expr {$arrival - $mean}]]
}
close $channel
puts "macro clocks: [llength $pins] pins at $corner"
