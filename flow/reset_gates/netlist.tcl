source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/reset_gates/gate.tcl

# the synthesis netlist with the same gates, for the sign-off's equivalence with the layout
read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design kernite_rqt
set block [ord::get_db_block]

foreach {port reset} $reset_gates {
    add_reset_gate $port [[$block findBTerm $reset] getNet]
}
write_verilog $::env(GATED_NETLIST)
puts "reset gates: [expr {[llength $reset_gates] / 2}] gates in $::env(GATED_NETLIST)"
