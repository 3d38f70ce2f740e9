source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/eco2/settings.tcl
set patch_dir $::env(ECO_PATCH_DIR)
source $patch_dir/plan.tcl

# the base's routed timing at the patch's inputs and outputs, for a mapping that keeps late inputs
# close to the outputs
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
extract_routed_parasitics

proc driver_pin {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "timing: net $name is not in the base" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "timing: net $name has no driver in the base" }
    get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
proc arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# a virtual clock of the whole window, inputs at their arrival, outputs by their required time
set window $eco(timing_window)
set out [open $patch_dir/patch.sdc w]
puts $out "create_clock -name patch -period $window"
dict for {port leaf} $eco_inputs {
    lassign $leaf kind name
    if {$kind eq "net"} {
        set at [arrival [driver_pin $name]]
    } else {
        set at $eco(register_arrival)
    }
    puts $out [format "set_input_delay -clock patch %.1f \[get_ports %s\]" $at $port]
}
foreach function $eco_functions {
    lassign $function kind name detail output
    if {$kind eq "register"} {
        set required $eco(register_required)
    } else {
        set pin [driver_pin $name]
        set required [expr {[arrival $pin] + [get_property $pin slack_max]}]
    }
    puts $out [format "set_output_delay -clock patch %.1f \[get_ports %s\]" [expr {$window - $required}] $output]
}
close $out
puts [exec cat $patch_dir/patch.sdc]
