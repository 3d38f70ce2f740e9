# the production base starts from the derivative's settings: its outline, margins, the global
# routes' scale and the few-cell repair after placement
source [file join [file dirname [info script]] kernite_rqt_8k.tcl]

# the derivative's pins, each where its signed-off layout has it, by the speed grade's table
set flow(pin_table) flow/config/kernite_rqt_8k_1200_pins.txt

# Clock gates of at most 64 registers each, beside them, as the speed grade has them. With the
# derivative's single gates, the row engine's three large gates saw the clock up to 250 ps ahead
# of their registers after the tree, which placement under ideal clocks could not see (layout
# spares-1, runs/spares_layout.rst).
set flow(gate_registers) 64

# On layout spares-2 the global-route stage's slew repair put a BUFx2 on one net of 66 loads in
# the post-process unit, 60 to 80 ps on paths that still had more slack than the repair's margin,
# so the tree stage's slack there stood 38.5 ps above sign-off's. That repair takes buffers of
# four or more drive.
set flow(grt_repair_dont_use) {BUFx2_* BUFx3_*}

# the derivative's band edges, so the macros and the supply straps stay where the derivative has them
set flow(band_edges) {2.160 46.475 98.392 131.312 195.087 230.256}

# spare clusters, one scan flip-flop, a tie cell and eight gates each. The gates are the masters
# that ECO 1's edit used most, with a buffer and two inverters for timing fixes.
set flow(spare_mix) {
    SDFHx1_ASAP7_75t_R  1
    TIELOx1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   1
    NOR2x1_ASAP7_75t_R  1
    AND2x2_ASAP7_75t_R  1
    OR2x2_ASAP7_75t_R   1
    OAI22x1_ASAP7_75t_R 1
    AO32x1_ASAP7_75t_R  1
}
# a grid of this pitch over the standard-cell area, and one of half the pitch where the control
# units hold more than flow(spare_dense_share) of the cells around a point
set flow(spare_pitch) 20.0
set flow(spare_dense_units) {u_tree_walker u_config_regs u_input_stage u_output_stage}
set flow(spare_dense_share) 0.35
# the cfg_clk spares, the flip-flops of the clusters within this distance of the configuration
# registers' centre
set flow(spare_config_radius) 20.0
# area kept free of spares under the floorplan check's bound, for the repair's buffers and sizing
set flow(spare_margin) 10.0
