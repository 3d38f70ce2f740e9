include = "signoff/kernite_rqt.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/kernite_rqt_gated.v"
def = "build/flow/final/kernite_rqt.def"
gds = "build/flow/final/kernite_rqt.gds"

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

# own checks, each seen to fail on a bad input
[[fault]]
name = "reset_bvalid"
build = "patch -s -d build/reset_gates/base/src -p1 < tests/faults/reset_bvalid.patch"
command = "make check-reset"
says = "FAIL rtl"
needs = ["build/reset_gates/base/src/rtl/kernite_pkg.sv", "build/reset_gates/base/src/rtl/clock_gate.sv",
    "build/reset_gates/base/src/rtl/sram_single_port_256x64.sv", "build/reset_gates/base/src/rtl/sram_two_port_64x64.sv",
    "build/reset_gates/base/src/rtl/config_regs.sv", "build/reset_gates/base/src/rtl/input_stage.sv",
    "build/reset_gates/base/src/rtl/tree_walker.sv", "build/reset_gates/base/src/rtl/coef_buffer.sv",
    "build/reset_gates/base/src/rtl/transform_engine.sv", "build/reset_gates/base/src/rtl/transpose_buffer.sv",
    "build/reset_gates/base/src/rtl/post_process.sv", "build/reset_gates/base/src/rtl/cross_component.sv",
    "build/reset_gates/base/src/rtl/output_stage.sv", "build/reset_gates/base/src/rtl/kernite_rqt.sv",
    "build/flow/synth/kernite_rqt.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "tools/scan_check.sh write && python3 tests/faults/scan_swap_inputs.py build/checks/scan/placed.v"
command = "make check-scan"
says = "FAIL placed chain 3"
needs = ["build/flow/placed.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/flow/placed.def"
command = "make check-slvt"
says = "30.00% against 25%"
needs = ["build/flow/placed.def"]

[[fault]]
name = "views_late_model"
build = "python3 tests/faults/views_late_model.py build/flow/views/kernite_rqt_fast.lib"
command = "make check-views"
says = "FAIL fast late coef_ready"
needs = ["build/flow/final/kernite_rqt.odb", "build/flow/final/kernite_rqt.def", "build/flow/tech/tech.tcl",
    "build/flow/views/kernite_rqt.lef", "build/flow/views/kernite_rqt.v", "build/flow/views/kernite_rqt.def",
    "build/flow/views/kernite_rqt.gds", "build/flow/views/kernite_rqt_slow.lib", "build/flow/views/kernite_rqt_typical.lib",
    "build/flow/views/kernite_rqt_fast.lib", "build/flow/views/kernite_rqt_slow.spef", "build/flow/views/kernite_rqt_typical.spef",
    "build/flow/views/kernite_rqt_fast.spef", "build/flow/views/kernite_rqt_func.sdc", "build/flow/views/kernite_rqt_shift.sdc"]

# these two need a routed layout and the fitted RC table in use, and the second the timing that
# make signoff RELEASE=1 keeps in build/checks/slack/timing
[[fault]]
name = "rc_table_off"
build = "python3 tests/faults/rc_table_off.py build/flow/tech/rc.tcl"
command = "make check-rc"
says = "FAIL M4"
needs = ["build/flow/route.odb", "build/flow/tech/rc.tcl"]
release = true

[[fault]]
name = "slack_optimistic"
build = "python3 tests/faults/slack_shift.py build/checks/slack/timing"
command = "make check-slack SIGNOFF_TIMING=build/checks/slack/timing"
says = "FAIL grt setup margin"
needs = ["build/flow/placed.odb", "build/flow/cts.odb", "build/flow/grt.odb", "build/flow/grt.guide",
    "build/checks/slack/timing/SS/sta.tsv", "build/checks/slack/timing/TT/sta.tsv",
    "build/checks/slack/timing/FF/sta.tsv"]
release = true

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "no register has a writable bit at these positions (doc/interface.rst, Registers)"
