# the layout tool's own commands, each behind a proc named for what it does; the flow's
# scripts call only these procs and OpenROAD's commands

proc extract_routed_parasitics {} {
    global tech
    extract_parasitics -for_timing -ext_model_file $tech(rc_rules)
}

proc check_routed_wiring {report} {
    detailed_route -check_only -output_drc $report
}

# the tree builder spends skew on timing unless it is bounded
proc build_clock_trees {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# changes a few cells at a time on the paths under the margin, without sizing the rest for area
proc repair_setup_few_cells {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# repairs setup and hold on the extracted wires, then routes and extracts the changes
proc repair_routed_design {drc_report} {
    global tech
    repair_routed_timing -setup_margin 0 -hold_margin 0 \
        -extract_args [list -ext_model_file $tech(rc_rules)] \
        -route_args [list -output_drc $drc_report]
}
