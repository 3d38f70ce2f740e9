source [file join [file dirname [info script]] common.tcl]

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set views $build/views
set cell $::env(VIEW_CELL)
file mkdir $views
read_db $build/final/kernite_rqt.odb
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] { read_liberty $lib }

extract_parasitics -ext_model_file $tech(rc_rules)
write_spef $views/${cell}_$corner.spef
rename_design_in $views/${cell}_$corner.spef {^\*DESIGN "kernite_rqt"} "*DESIGN \"$cell\""

# the constraints lack the ports' driving cells, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/undriven.sdc
set_propagated_clock [all_clocks]
read_spef $views/${cell}_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
