# floorplan; each configuration fixes its outline in flow/config/NAME.tcl
set flow(utilization) 0.53
set flow(aspect) 2.0
set flow(core_margin) 2.16
set flow(row_step) 0.27
set flow(column_step) 0.432
set flow(track_step) 0.048
set flow(stack_height) 100.0
set flow(channel) 15.0
set flow(tap_row) 14.04
set flow(tap_distance) 25
set flow(place_density) 0.62
set flow(macro_halo) 0.54
set flow(hold_room) 1.62

# bands, west to east
set flow(bands) {west column transpose row east}
set flow(band_west) {u_input_stage u_tree_walker u_config_regs u_coef_buffer}
set flow(band_column) {u_column_engine}
set flow(band_transpose) {u_transpose_buffer}
set flow(band_row) {u_row_engine u_post_process}
set flow(band_east) {u_cross_component u_output_stage}

# macros: instance, band, edge, facing
set flow(macros) {
    u_coef_buffer.u_bank0.u_macro      west      north east
    u_coef_buffer.u_bank1.u_macro      west      south east
    u_transpose_buffer.u_bank0.u_macro transpose north east
    u_transpose_buffer.u_bank1.u_macro transpose south east
    u_transpose_buffer.u_bank2.u_macro transpose north west
    u_transpose_buffer.u_bank3.u_macro transpose south west
    u_cross_component.u_luma0.u_macro  east      north west
    u_cross_component.u_luma1.u_macro  east      south west
}

# pins
set flow(pins_west) {coef_*}
set flow(pins_east) {res_*}
set flow(pins_south) {s_axil_* scan_* clk cfg_clk rst_n cfg_rst_n}
set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5

# clock tree; with a count in flow(gate_registers), each clock gate is split after global placement
# into copies of at most that many registers
set flow(gate_registers) 0
# with a lead in ps, placement times each clock gate's enable against a clock that many ps ahead of
# the ideal one at its registers, since after the tree the gate's clock pin sees the clock before
# the registers below it do
set flow(gate_clock_lead) 0
# the clock gate of a macro clock pin
set flow(macro_gate_cell) ICGx3_ASAP7_75t_R
set flow(cts_max_skew) 30
set flow(macro_clock_pins) {clk rclk wclk}
set flow(clock_delay_step) 27.0
set flow(clock_delay_limit) 20
# registers whose clock is delayed after the tree, as pattern and count of delay buffers
set flow(late_registers) {}
# cells that the design repair on the global routes may not use, where its buffers come after the
# setup repair of the stage before
set flow(grt_repair_dont_use) {}

# setup repair; with shares by stage in flow(slvt_budget), SLVT is taken only by a counted swap
# that stops at the stage's share
set flow(repair_few_cells) {}
set flow(slvt_budget) {}

# routing; the global routes' estimate of the wires can be scaled where it reads them longer than
# the detailed routes turn out
set flow(grt_wire_scale) 1.0
set flow(signal_layers) {M1 M7}
set flow(supply_layers) {M8 M9}
set flow(mesh_m8_width) 0.08
set flow(mesh_m8_pitch) 5.4
# each net's M9 straps cross every register file pin at least twice, wherever the macro lies, and the
# two nets' straps stay 1 um apart, as M9.S.8 asks of long M9 edges
set flow(mesh_m9_width) 0.8
set flow(mesh_m9_pitch) 3.64

# scan
set flow(chains) 16
set flow(config_chain) 15
set flow(chain_balance) 0.10
set flow(scan_en_fanout) 24

# the configuration's own settings, which may replace any of the above
source [file join [file dirname [info script]] config $::env(CONFIG).tcl]
