# functional mode, times in ps and loads in fF
set_cmd_units -time ps -capacitance fF

# clocks: the core period in ps is CORE_PERIOD, given as a Tcl or an environment variable by each
# configuration, 1,000 where none is given; cfg_clk is the core clock divided by two, so it takes
# twice the period with an even duty cycle
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock pins may arrive up to 20 ps apart, so crossings carry that on top
set_clock_uncertainty -from clk -to cfg_clk -setup 50
set_clock_uncertainty -from cfg_clk -to clk -setup 50
set_clock_uncertainty -from clk -to cfg_clk -hold 28
set_clock_uncertainty -from cfg_clk -to clk -hold 28

# derates, 10% on the macros, which have a typical view only
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# scan shift is off in this mode, so the scan multiplexers pass functional data only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# west and east streams
set stream_inputs [get_ports {coef_valid coef_kind* coef_data* coef_x* coef_y* coef_last res_ready}]
set stream_outputs [get_ports {coef_ready res_valid res_data* res_x* res_y* res_tu_x* res_tu_y* res_component* res_log2_size* res_first res_last}]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# axi4-lite slave
set config_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$config_clock -max 800 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 800 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# Resets come from the reset controller beside the block. rst_n must arrive within 100 ps, since it
# holds coef_ready low in the same cycle, across the block from its pin, and the port keeps 500 ps
# for the sender at 1.2 GHz too.
set_input_delay {*}$core_clock -max 100 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 450 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# scan ports, chains 0 to 14 on clk and chain 15 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$config_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[15]}]
