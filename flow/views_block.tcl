source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set out $::env(VIEWS_CHECK_DIR)/$corner
file mkdir $out
read_db $build/final/kernite_rqt.odb
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] { read_liberty $lib }

extract_parasitics -ext_model_file $tech(rc_rules)
write_spef $out/kernite_rqt.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_CHECK_DIR)/unbudgeted.sdc
set_propagated_clock [all_clocks]
read_spef $out/kernite_rqt.spef

# port arcs count from the clock edge at the clock pin, without uncertainty, as the model's do
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach other [all_clocks] {
        if {$other ne $clock} { set_clock_uncertainty -from $clock -to $other 0 }
    }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock {clk cfg_clk} {
    set_input_delay 0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
}

# every input is launched from both clocks, so each endpoint gets room for the paths of both
# clocks and both edges; with four, one clock's paths could crowd out the other's arc
proc write_ports {file} {
    global inputs outputs
    file delete $file
    foreach port $inputs {
        foreach side {max min} {
            report_checks -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 16 -format json >> $file
        }
    }
    foreach port $outputs {
        foreach side {max min} {
            report_checks -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 16 -format json >> $file
        }
    }
}

proc write_latency {file} {
    set channel [open $file w]
    foreach clock {clk cfg_clk} {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        puts $channel [join [list $clock [llength $early] [tcl::mathfunc::min {*}$early] \
            [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}] \
            [tcl::mathfunc::max {*}$late]] "\t"]
    }
    close $channel
}

write_ports $out/derated_ports.json

# the model's checks carry the derates and its delays do not, so the ports are timed both ways
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 1.0 $macros
set_timing_derate -late -cell_delay 1.0 $macros
write_ports $out/nominal_ports.json
write_latency $out/nominal_latency.tsv
