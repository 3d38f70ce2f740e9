# the arguments after the thread count are the configuration's defines, NAME=VALUE
lassign $argv tech_file rc_file file_list sdc_file out_dir threads
set defines [lrange $argv 6 end]
source $tech_file
set_thread_count $threads

# libraries, macros last since the first sets the units
foreach lib $tech(libs_synth) { read_liberty $lib }
foreach lib $tech(macro_libs) { read_liberty $lib }
set_dont_use -quiet $tech(synth_dont_use)
read_lef -tech $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef -library $lef }
flow_source $rc_file

# sources from the file list, paths from the repository root
set sources {}
set includes {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        foreach dir [lrange [split $line +] 2 end] { if {$dir ne ""} { lappend includes $dir } }
    } else {
        lappend sources $line
    }
}
close $list
set include_options {}
foreach dir $includes { lappend include_options -include $dir }
foreach define $defines { lappend include_options -define $define }

# registers stay as written, for the equivalence check and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules are optimised across their borders but name their cells, which sizes the floorplan's bands
set_keep_hierarchy -all -across
read_rtl -top kernite_rqt {*}$include_options {*}$sources
link_design

read_sdc -read_dir /opt/signoff $sdc_file

# synthesis aims 5% beyond the layout's late derate, for the scan flops' longer setup and the placed wires
set_timing_derate -late -cell_delay -net_delay 1.10
# The stages guide the equivalence checker and leave the netlist as it is. An ECO's synthesis of
# the patched text builds its operators as its base's run did (SYNTH_LIKE names that run's
# choices), so the logic that the patch leaves alone comes out as in the base's netlist.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -effort high -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -effort high -stages $out_dir/stages
}
report_choices > $out_dir/synth_choices.txt
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/kernite_rqt.v
