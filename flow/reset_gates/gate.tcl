# the request readys and the reset that holds each low
set reset_gates {
    coef_ready     rst_n
    s_axil_awready cfg_rst_n
    s_axil_wready  cfg_rst_n
    s_axil_arready cfg_rst_n
}
set reset_gate_cell AND2x4_ASAP7_75t_L

# The gate goes in front of the port's output buffer where there is one, so the port keeps its
# buffer, and straight in front of the port in a netlist without one. Returns the gate.
proc add_reset_gate {port reset_net} {
    global reset_gate_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} { error "reset gates: $port has no driver" }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set load [$driver_inst findITerm A]
    } else {
        set load ""
    }
    set gate [odb::dbInst_create $block [$db findMaster $reset_gate_cell] reset_gate_$port]
    if {$load ne ""} {
        set ready [$load getNet]
        set gated [odb::dbNet_create $block reset_gate_${port}_net]
        $load disconnect
        $load connect $gated
    } else {
        # the register's net keeps its other loads, and the port takes the gate's output
        set bterm [$block findBTerm $port]
        set ready $port_net
        $ready rename reset_gate_${port}_ready
        $bterm disconnect
        set gated [odb::dbNet_create $block $port]
        $bterm connect $gated
    }
    [$gate findITerm A] connect $ready
    [$gate findITerm B] connect $reset_net
    [$gate findITerm Y] connect $gated
    return $gate
}
