include = "signoff/kernite_rqt_8k.limits.toml"
design = "designs/kernite_rqt_8k_eco1.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow_8k_eco1/synth/kernite_rqt_gated.v"
def = "build/flow_8k_eco1/final/kernite_rqt.def"
gds = "build/flow_8k_eco1/final/kernite_rqt.gds"

# the ECO starts from the base's filled layout, before the base's reset gates, and keeps its
# ports, pins, outline, placement and clock tree; the cells that it adds, removes or resizes are
# listed with their reasons, and its own reset gates, added after fill, hold no register
[frozen]
start = "build/flow_8k/filled/kernite_rqt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that fed only the replaced read data and response logic are removed, and the 64 new
# flops are new sinks of the clock tree. The list is the "cells removed" section of the ECO's edit
# report, followed by the scan flops of its "cells added" section.
except = [
    "u_config_regs._1210_",
    "u_config_regs._1209_",
    "u_config_regs._1051_",
    "u_config_regs._1050_",
    "u_config_regs._1049_",
    "u_config_regs._1294_",
    "u_config_regs._1274_",
    "u_config_regs._1273_",
    "u_config_regs._1011_",
    "u_config_regs._1010_",
    "u_config_regs._1009_",
    "u_config_regs._1008_",
    "u_config_regs._1007_",
    "u_config_regs._1006_",
    "u_config_regs._1319_",
    "u_config_regs._1177_",
    "u_config_regs._1176_",
    "u_config_regs._1005_",
    "u_config_regs._1004_",
    "u_config_regs._1003_",
    "u_config_regs._1002_",
    "u_config_regs._1001_",
    "u_config_regs._1000_",
    "u_config_regs._0999_",
    "u_config_regs._0998_",
    "u_config_regs._0997_",
    "u_config_regs._0996_",
    "u_config_regs._0995_",
    "u_config_regs._0994_",
    "u_config_regs._0987_",
    "u_config_regs._0986_",
    "u_config_regs._0993_",
    "u_config_regs._0992_",
    "u_config_regs._0991_",
    "u_config_regs._1318_",
    "u_config_regs._1178_",
    "u_config_regs._0990_",
    "u_config_regs._0989_",
    "u_config_regs._0988_",
    "u_config_regs._0985_",
    "u_config_regs._0984_",
    "u_config_regs._0983_",
    "u_config_regs._0982_",
    "u_config_regs._0981_",
    "u_config_regs._0980_",
    "u_config_regs._0979_",
    "u_config_regs._0843_",
    "u_config_regs._0978_",
    "u_config_regs._0977_",
    "u_config_regs._0976_",
    "u_config_regs._0975_",
    "u_config_regs._0974_",
    "u_config_regs._0973_",
    "u_config_regs._0972_",
    "u_config_regs._0971_",
    "u_config_regs._0970_",
    "u_config_regs._0969_",
    "u_config_regs._0968_",
    "u_config_regs._0967_",
    "u_config_regs._0966_",
    "u_config_regs._0965_",
    "u_config_regs._0921_",
    "u_config_regs._0920_",
    "u_config_regs._0964_",
    "u_config_regs._0963_",
    "u_config_regs._0962_",
    "u_config_regs._0961_",
    "u_config_regs._0960_",
    "u_config_regs._0959_",
    "u_config_regs._0958_",
    "u_config_regs._0957_",
    "u_config_regs._0956_",
    "u_config_regs._0955_",
    "u_config_regs._0954_",
    "u_config_regs._0953_",
    "u_config_regs._0838_",
    "u_config_regs._0919_",
    "u_config_regs._0918_",
    "u_config_regs._0952_",
    "u_config_regs._0949_",
    "u_config_regs._0951_",
    "u_config_regs._0950_",
    "u_config_regs._0948_",
    "u_config_regs._0947_",
    "u_config_regs._0946_",
    "u_config_regs._0945_",
    "rebuffer1175",
    "u_config_regs._0842_",
    "u_config_regs._0837_",
    "u_config_regs._0944_",
    "u_config_regs._0943_",
    "u_config_regs._0942_",
    "u_config_regs._0941_",
    "u_config_regs._0940_",
    "u_config_regs._0939_",
    "u_config_regs._0938_",
    "u_config_regs._0937_",
    "u_config_regs._0936_",
    "u_config_regs._0935_",
    "u_config_regs._0934_",
    "u_config_regs._0933_",
    "u_config_regs._0932_",
    "u_config_regs._0931_",
    "u_config_regs._0930_",
    "rebuffer158",
    "u_config_regs._0841_",
    "u_config_regs._0929_",
    "u_config_regs._0928_",
    "rebuffer156",
    "u_config_regs._0924_",
    "u_config_regs._0923_",
    "rebuffer155",
    "u_config_regs._0927_",
    "u_config_regs._0926_",
    "u_config_regs._0925_",
    "rebuffer153",
    "rebuffer152",
    "u_config_regs._0922_",
    "u_config_regs._0840_",
    "u_config_regs._0836_",
    "u_config_regs._0839_",
    "u_config_regs._0917_",
    "u_config_regs._1278_",
    "u_config_regs._1277_",
    "u_config_regs.read_error_ctu[0]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[1]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[2]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[3]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[4]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[5]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[6]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[7]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[8]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[9]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[10]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[11]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[12]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[13]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[14]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[15]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[16]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[17]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[18]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[19]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[20]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[21]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[22]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[23]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[24]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[25]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[26]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[27]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[28]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[29]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[30]$_SDFF_PP0_",
    "u_config_regs.read_error_ctu[31]$_SDFF_PP0_",
    "u_config_regs.error_ctu[0]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[1]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[2]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[3]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[4]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[5]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[6]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[7]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[8]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[9]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[10]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[11]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[12]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[13]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[14]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[15]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[16]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[17]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[18]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[19]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[20]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[21]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[22]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[23]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[24]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[25]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[26]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[27]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[28]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[29]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[30]$_SDFFE_PP0P_",
    "u_config_regs.error_ctu[31]$_SDFFE_PP0P_",
]
reason = "ECO 1 replaces the cones of s_axil_rdata, s_axil_rresp and s_axil_bresp, which removes the 124 cells that fed only the old cones, and adds the 64 flops of error_ctu and read_error_ctu on existing clock leaves"

# the ECO's own target: every cell of the start layout that it keeps stays where it was
[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports only"

# budgets of the ports that the specification's limits leave to the implementation
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# drivers and loads of every port
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# own checks on the ECO layout, each seen to fail on a bad input
[[fault]]
name = "reset_bvalid"
build = "patch -s -d build/reset_gates/eco1/src -p1 < tests/faults/reset_bvalid.patch"
command = "make CONFIG=kernite_rqt_8k_eco1 check-reset"
says = "FAIL rtl"
needs = ["build/reset_gates/eco1/src/rtl/kernite_pkg.sv", "build/reset_gates/eco1/src/rtl/clock_gate.sv",
    "build/reset_gates/eco1/src/rtl/sram_single_port_256x64.sv", "build/reset_gates/eco1/src/rtl/sram_two_port_64x64.sv",
    "build/reset_gates/eco1/src/rtl/config_regs.sv", "build/reset_gates/eco1/src/rtl/input_stage.sv",
    "build/reset_gates/eco1/src/rtl/tree_walker.sv", "build/reset_gates/eco1/src/rtl/coef_buffer.sv",
    "build/reset_gates/eco1/src/rtl/transform_engine.sv", "build/reset_gates/eco1/src/rtl/transpose_buffer.sv",
    "build/reset_gates/eco1/src/rtl/post_process.sv", "build/reset_gates/eco1/src/rtl/cross_component.sv",
    "build/reset_gates/eco1/src/rtl/output_stage.sv", "build/reset_gates/eco1/src/rtl/kernite_rqt.sv",
    "build/flow_8k_eco1/synth/kernite_rqt.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/scan_swap_inputs.py build/flow_8k_eco1/final/kernite_rqt.v"
command = "make CONFIG=kernite_rqt_8k_eco1 check-scan"
says = "FAIL final chain 3"
needs = ["build/flow_8k_eco1/final/kernite_rqt.v", "build/flow_8k_eco1/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/flow_8k_eco1/final/kernite_rqt.def"
command = "make CONFIG=kernite_rqt_8k_eco1 check-slvt"
says = "30.00% against 25%"
needs = ["build/flow_8k_eco1/final/kernite_rqt.def"]

[[fault]]
name = "views_late_model"
build = "python3 tests/faults/views_late_model.py build/flow_8k_eco1/views/kernite_rqt_8k_fast.lib"
command = "make CONFIG=kernite_rqt_8k_eco1 check-views"
says = "FAIL fast late coef_ready"
needs = ["build/flow_8k_eco1/final/kernite_rqt.odb", "build/flow_8k_eco1/final/kernite_rqt.def",
    "build/flow_8k_eco1/tech/tech.tcl", "build/flow_8k_eco1/views/kernite_rqt_8k.lef",
    "build/flow_8k_eco1/views/kernite_rqt_8k.v", "build/flow_8k_eco1/views/kernite_rqt_8k.def",
    "build/flow_8k_eco1/views/kernite_rqt_8k.gds", "build/flow_8k_eco1/views/kernite_rqt_8k_slow.lib",
    "build/flow_8k_eco1/views/kernite_rqt_8k_typical.lib",
    "build/flow_8k_eco1/views/kernite_rqt_8k_fast.lib", "build/flow_8k_eco1/views/kernite_rqt_8k_slow.spef",
    "build/flow_8k_eco1/views/kernite_rqt_8k_typical.spef",
    "build/flow_8k_eco1/views/kernite_rqt_8k_fast.spef", "build/flow_8k_eco1/views/kernite_rqt_8k_func.sdc",
    "build/flow_8k_eco1/views/kernite_rqt_8k_shift.sdc"]

[[fault]]
name = "views_old_name"
build = "python3 tests/faults/views_old_name.py build/flow_8k_eco1/views/kernite_rqt_8k.lef"
command = "make CONFIG=kernite_rqt_8k_eco1 check-views"
says = "FAIL LEF cell name kernite_rqt_8k: MACRO kernite_rqt, END kernite_rqt"
needs = ["build/flow_8k_eco1/final/kernite_rqt.odb", "build/flow_8k_eco1/final/kernite_rqt.def",
    "build/flow_8k_eco1/tech/tech.tcl", "build/flow_8k_eco1/views/kernite_rqt_8k.lef",
    "build/flow_8k_eco1/views/kernite_rqt_8k.v", "build/flow_8k_eco1/views/kernite_rqt_8k.def",
    "build/flow_8k_eco1/views/kernite_rqt_8k.gds", "build/flow_8k_eco1/views/kernite_rqt_8k_slow.lib",
    "build/flow_8k_eco1/views/kernite_rqt_8k_typical.lib",
    "build/flow_8k_eco1/views/kernite_rqt_8k_fast.lib", "build/flow_8k_eco1/views/kernite_rqt_8k_slow.spef",
    "build/flow_8k_eco1/views/kernite_rqt_8k_typical.spef",
    "build/flow_8k_eco1/views/kernite_rqt_8k_fast.spef", "build/flow_8k_eco1/views/kernite_rqt_8k_func.sdc",
    "build/flow_8k_eco1/views/kernite_rqt_8k_shift.sdc"]

# this one needs the routed ECO layout and the fitted RC table in use
[[fault]]
name = "rc_table_off"
build = "python3 tests/faults/rc_table_off.py build/flow_8k_eco1/tech/rc.tcl"
command = "make CONFIG=kernite_rqt_8k_eco1 check-rc"
says = "FAIL M4"
needs = ["build/flow_8k_eco1/eco.odb", "build/flow_8k_eco1/tech/rc.tcl"]
release = true

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "no register has a writable bit at these positions (doc/interface.rst, Registers)"
