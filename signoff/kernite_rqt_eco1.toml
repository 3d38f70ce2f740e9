include = "signoff/kernite_rqt.limits.toml"
design = "designs/kernite_rqt_eco1.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow_eco1/synth/kernite_rqt_gated.v"
def = "build/flow_eco1/final/kernite_rqt.def"
gds = "build/flow_eco1/final/kernite_rqt.gds"

# the ECO starts from the base's filled layout, before the base's reset gates, and keeps its
# ports, pins, outline, placement and clock tree; the cells that it adds, removes or resizes are
# listed with their reasons, and its own reset gates, added after fill, hold no register
[frozen]
start = "build/flow/filled/kernite_rqt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that fed only the replaced read data and response logic are removed, and the 64 new
# flops are new sinks of the clock tree. The list is the "cells removed" section of the ECO's edit
# report, followed by the scan flops of its "cells added" section.
except = [
    "u_config_regs._0910_",
    "u_config_regs._0909_",
    "u_config_regs._0908_",
    "u_config_regs._0907_",
    "u_config_regs._0906_",
    "u_config_regs._1227_",
    "u_config_regs._1113_",
    "u_config_regs._1112_",
    "u_config_regs._0905_",
    "u_config_regs._0904_",
    "u_config_regs._0903_",
    "u_config_regs._0902_",
    "u_config_regs._0901_",
    "u_config_regs._0900_",
    "u_config_regs._1063_",
    "u_config_regs._0937_",
    "u_config_regs._0936_",
    "u_config_regs._0899_",
    "u_config_regs._0898_",
    "u_config_regs._0897_",
    "u_config_regs._0896_",
    "u_config_regs._0895_",
    "u_config_regs._0894_",
    "u_config_regs._0972_",
    "u_config_regs._0971_",
    "u_config_regs._0893_",
    "u_config_regs._0892_",
    "u_config_regs._0891_",
    "u_config_regs._0890_",
    "u_config_regs._0889_",
    "u_config_regs._0888_",
    "u_config_regs._0887_",
    "u_config_regs._0886_",
    "u_config_regs._0885_",
    "u_config_regs._0884_",
    "u_config_regs._0813_",
    "u_config_regs._1062_",
    "u_config_regs._0940_",
    "u_config_regs._0939_",
    "u_config_regs._0883_",
    "u_config_regs._0882_",
    "u_config_regs._0881_",
    "u_config_regs._0880_",
    "u_config_regs._0879_",
    "u_config_regs._0878_",
    "u_config_regs._1157_",
    "u_config_regs._1156_",
    "u_config_regs._1155_",
    "u_config_regs._0877_",
    "u_config_regs._0876_",
    "u_config_regs._0875_",
    "u_config_regs._1178_",
    "u_config_regs._1177_",
    "u_config_regs._1176_",
    "u_config_regs._0874_",
    "u_config_regs._0873_",
    "u_config_regs._0872_",
    "u_config_regs._1175_",
    "u_config_regs._1174_",
    "u_config_regs._1173_",
    "u_config_regs._1138_",
    "u_config_regs._1137_",
    "u_config_regs._1136_",
    "u_config_regs._1172_",
    "u_config_regs._1171_",
    "u_config_regs._1170_",
    "u_config_regs._0871_",
    "rebuffer144",
    "u_config_regs._0870_",
    "u_config_regs._0869_",
    "u_config_regs._1150_",
    "u_config_regs._1149_",
    "u_config_regs._0868_",
    "u_config_regs._0867_",
    "u_config_regs._0866_",
    "u_config_regs._1169_",
    "u_config_regs._1168_",
    "u_config_regs._1167_",
    "u_config_regs._0808_",
    "u_config_regs._0836_",
    "u_config_regs._0835_",
    "u_config_regs._0865_",
    "u_config_regs._0862_",
    "u_config_regs._0864_",
    "u_config_regs._0863_",
    "u_config_regs._1067_",
    "u_config_regs._1066_",
    "u_config_regs._1065_",
    "u_config_regs._1064_",
    "u_config_regs._0812_",
    "u_config_regs._0807_",
    "u_config_regs._0861_",
    "u_config_regs._0860_",
    "u_config_regs._0859_",
    "u_config_regs._0858_",
    "u_config_regs._0857_",
    "u_config_regs._0856_",
    "u_config_regs._0855_",
    "u_config_regs._0854_",
    "rebuffer143",
    "u_config_regs._0853_",
    "u_config_regs._0852_",
    "u_config_regs._0851_",
    "u_config_regs._0850_",
    "u_config_regs._0849_",
    "u_config_regs._0848_",
    "u_config_regs._0847_",
    "u_config_regs._0811_",
    "u_config_regs._0846_",
    "u_config_regs._0845_",
    "rebuffer142",
    "u_config_regs._0841_",
    "u_config_regs._0840_",
    "rebuffer141",
    "rebuffer140",
    "u_config_regs._0844_",
    "u_config_regs._0843_",
    "u_config_regs._0842_",
    "rebuffer139",
    "u_config_regs._0839_",
    "u_config_regs._0810_",
    "u_config_regs._0806_",
    "u_config_regs._0809_",
    "u_config_regs._1166_",
    "u_config_regs._1083_",
    "u_config_regs._0932_",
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
reason = "ECO 1 replaces the cones of s_axil_rdata, s_axil_rresp and s_axil_bresp, which removes the 126 cells that fed only the old cones, and adds the 64 flops of error_ctu and read_error_ctu on existing clock leaves"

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
command = "make CONFIG=kernite_rqt_eco1 check-reset"
says = "FAIL rtl"
needs = ["build/reset_gates/eco1/src/rtl/kernite_pkg.sv", "build/reset_gates/eco1/src/rtl/clock_gate.sv",
    "build/reset_gates/eco1/src/rtl/sram_single_port_256x64.sv", "build/reset_gates/eco1/src/rtl/sram_two_port_64x64.sv",
    "build/reset_gates/eco1/src/rtl/config_regs.sv", "build/reset_gates/eco1/src/rtl/input_stage.sv",
    "build/reset_gates/eco1/src/rtl/tree_walker.sv", "build/reset_gates/eco1/src/rtl/coef_buffer.sv",
    "build/reset_gates/eco1/src/rtl/transform_engine.sv", "build/reset_gates/eco1/src/rtl/transpose_buffer.sv",
    "build/reset_gates/eco1/src/rtl/post_process.sv", "build/reset_gates/eco1/src/rtl/cross_component.sv",
    "build/reset_gates/eco1/src/rtl/output_stage.sv", "build/reset_gates/eco1/src/rtl/kernite_rqt.sv",
    "build/flow_eco1/synth/kernite_rqt.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/scan_swap_inputs.py build/flow_eco1/final/kernite_rqt.v"
command = "make CONFIG=kernite_rqt_eco1 check-scan"
says = "FAIL final chain 3"
needs = ["build/flow_eco1/final/kernite_rqt.v", "build/flow_eco1/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/flow_eco1/final/kernite_rqt.def"
command = "make CONFIG=kernite_rqt_eco1 check-slvt"
says = "30.00% against 25%"
needs = ["build/flow_eco1/final/kernite_rqt.def"]

[[fault]]
name = "views_late_model"
build = "python3 tests/faults/views_late_model.py build/flow_eco1/views/kernite_rqt_fast.lib"
command = "make CONFIG=kernite_rqt_eco1 check-views"
says = "FAIL fast late coef_ready"
needs = ["build/flow_eco1/final/kernite_rqt.odb", "build/flow_eco1/final/kernite_rqt.def",
    "build/flow_eco1/tech/tech.tcl", "build/flow_eco1/views/kernite_rqt.lef",
    "build/flow_eco1/views/kernite_rqt.v", "build/flow_eco1/views/kernite_rqt.def",
    "build/flow_eco1/views/kernite_rqt.gds", "build/flow_eco1/views/kernite_rqt_slow.lib",
    "build/flow_eco1/views/kernite_rqt_typical.lib", "build/flow_eco1/views/kernite_rqt_fast.lib",
    "build/flow_eco1/views/kernite_rqt_slow.spef", "build/flow_eco1/views/kernite_rqt_typical.spef",
    "build/flow_eco1/views/kernite_rqt_fast.spef", "build/flow_eco1/views/kernite_rqt_func.sdc",
    "build/flow_eco1/views/kernite_rqt_shift.sdc"]

# this one needs the routed ECO layout and the fitted RC table in use
[[fault]]
name = "rc_table_off"
build = "python3 tests/faults/rc_table_off.py build/flow_eco1/tech/rc.tcl"
command = "make CONFIG=kernite_rqt_eco1 check-rc"
says = "FAIL M4"
needs = ["build/flow_eco1/eco.odb", "build/flow_eco1/tech/rc.tcl"]
release = true

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "no register has a writable bit at these positions (doc/interface.rst, Registers)"
