source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap $::env(SDC)
set_layers

# the scan enable tree is built after placement, so placement and repair leave its net alone
set_dont_touch [get_nets scan_en]

# global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $flow(place_density)

# repair on the placement
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup $tech(margin_place) place
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
save_stage place
