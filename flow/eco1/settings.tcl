# ECO 1, the ERROR_CTU register at 0x1C; registers by their RTL name, which both netlists keep

# new registers, on clk and on cfg_clk
set eco(new_core) {u_config_regs.error_ctu}
set eco(new_config) {u_config_regs.read_error_ctu}

# Existing registers whose next state changes. The read data takes offset 0x1C, and the read and
# write responses drop SLVERR there, since 0x1C is now mapped. Every other register keeps its
# function: a write to 0x1C changes no register, and the ERROR flags, the counters and the
# configuration registers decode other offsets.
set eco(changed) {u_config_regs.s_axil_rdata u_config_regs.s_axil_rresp u_config_regs.s_axil_bresp}

# names of the copied gates and nets
set eco(prefix) eco1_

# clock leaves of the new registers, found from registers of the same domain that sit beside them
set eco(config_clock_from) {u_config_regs.read_ctu_count}
set eco(core_clock_from) {u_config_regs.error}

# scan: cfg_clk registers join the configuration chain, clk registers the shortest core chain
set eco(core_chains) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

# a base net that feeds more new loads than this feeds them through a buffer of its own
set eco(fanout_limit) 4
set eco(fanout_buffer) BUFx4_ASAP7_75t_R

# placement: new cells start inside the outline of this module's cells
set eco(region_module) u_config_regs
set eco(centroid_passes) 20

# repair margins: the last stage's before routing, as the rest of the layout is routed already
set eco(setup_margin) $tech(margin_grt)
set eco(hold_margin) $tech(hold_margin_ps)
