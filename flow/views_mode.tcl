source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set views $build/views
file mkdir $views
read_db $build/final/kernite_rqt.odb

# every corner at once, so that the reference register of the port budgets suits them all
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] { read_liberty -corner $corner $lib }
}
extract_routed_parasitics

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# the writer names the slow library in each driving cell, which the other corners lack
set cell $::env(VIEW_CELL)
set written $::env(VIEWS_WORK)/${cell}_$mode.sdc
write_sdc $written
set in [open $written]
set text [read $in]
close $in
regsub -all -- {-library \S+ } $text {} text
set out [open $views/${cell}_$mode.sdc w]
puts -nonewline $out $text
close $out
