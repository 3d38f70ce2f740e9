include = "signoff/kernite_rqt_8k_1200.limits.toml"
design = "designs/kernite_rqt_8k_1200.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow_8k_1200/synth/kernite_rqt_gated.v"
def = "build/flow_8k_1200/final/kernite_rqt.def"
gds = "build/flow_8k_1200/final/kernite_rqt.gds"

# the core clock at 833 ps, cfg_clk at twice that
# the grade is pin-compatible with the derivative: its ports, pins, pin order and outline are
# those of the derivative's signed-off layout
[frozen]
start = "build/flow_8k/final/kernite_rqt.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }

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

# own checks on the grade, each seen to fail on a bad input
[[fault]]
name = "reset_bvalid"
build = "patch -s -d build/reset_gates/eco1/src -p1 < tests/faults/reset_bvalid.patch"
command = "make CONFIG=kernite_rqt_8k_1200 check-reset"
says = "FAIL rtl"
needs = ["build/reset_gates/eco1/src/rtl/kernite_pkg.sv", "build/reset_gates/eco1/src/rtl/clock_gate.sv",
    "build/reset_gates/eco1/src/rtl/sram_single_port_256x64.sv", "build/reset_gates/eco1/src/rtl/sram_two_port_64x64.sv",
    "build/reset_gates/eco1/src/rtl/config_regs.sv", "build/reset_gates/eco1/src/rtl/input_stage.sv",
    "build/reset_gates/eco1/src/rtl/tree_walker.sv", "build/reset_gates/eco1/src/rtl/coef_buffer.sv",
    "build/reset_gates/eco1/src/rtl/transform_engine.sv", "build/reset_gates/eco1/src/rtl/transpose_buffer.sv",
    "build/reset_gates/eco1/src/rtl/post_process.sv", "build/reset_gates/eco1/src/rtl/cross_component.sv",
    "build/reset_gates/eco1/src/rtl/output_stage.sv", "build/reset_gates/eco1/src/rtl/kernite_rqt.sv",
    "build/flow_8k_1200/synth/kernite_rqt.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "BUILD_DIR=build/flow_8k_1200 CHECK_DIR=build/checks_8k_1200 tools/scan_check.sh write && python3 tests/faults/scan_swap_inputs.py build/checks_8k_1200/scan/placed.v"
command = "make CONFIG=kernite_rqt_8k_1200 check-scan"
says = "FAIL placed chain 3"
needs = ["build/flow_8k_1200/placed.odb", "build/flow_8k_1200/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/flow_8k_1200/placed.def"
command = "make CONFIG=kernite_rqt_8k_1200 check-slvt"
says = "30.00% against 25%"
needs = ["build/flow_8k_1200/placed.def"]

[[fault]]
name = "views_late_model"
build = "python3 tests/faults/views_late_model.py build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.lib"
command = "make CONFIG=kernite_rqt_8k_1200 check-views"
says = "FAIL fast late coef_ready"
needs = ["build/flow_8k_1200/final/kernite_rqt.odb", "build/flow_8k_1200/final/kernite_rqt.def", "build/flow_8k_1200/tech/tech.tcl",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.lef", "build/flow_8k_1200/views/kernite_rqt_8k_1200.v", "build/flow_8k_1200/views/kernite_rqt_8k_1200.def",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.gds", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.lib",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.spef",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_func.sdc", "build/flow_8k_1200/views/kernite_rqt_8k_1200_shift.sdc"]

[[fault]]
name = "views_old_name"
build = "python3 tests/faults/views_old_name.py build/flow_8k_1200/views/kernite_rqt_8k_1200.lef kernite_rqt_8k_1200 kernite_rqt_8k"
command = "make CONFIG=kernite_rqt_8k_1200 check-views"
says = "FAIL LEF cell name kernite_rqt_8k_1200: MACRO kernite_rqt_8k, END kernite_rqt_8k"
needs = ["build/flow_8k_1200/final/kernite_rqt.odb", "build/flow_8k_1200/final/kernite_rqt.def", "build/flow_8k_1200/tech/tech.tcl",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.lef", "build/flow_8k_1200/views/kernite_rqt_8k_1200.v", "build/flow_8k_1200/views/kernite_rqt_8k_1200.def",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.gds", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.lib",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.spef",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_func.sdc", "build/flow_8k_1200/views/kernite_rqt_8k_1200_shift.sdc"]

[[fault]]
name = "views_moved_pin"
build = "python3 tests/faults/views_moved_pin.py build/flow_8k_1200/views/kernite_rqt_8k_1200.lef coef_valid"
command = "make CONFIG=kernite_rqt_8k_1200 check-views"
says = "FAIL pin coef_valid: differs from kernite_rqt_8k.lef"
needs = ["build/flow_8k_1200/final/kernite_rqt.odb", "build/flow_8k_1200/final/kernite_rqt.def", "build/flow_8k_1200/tech/tech.tcl",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.lef", "build/flow_8k/views/kernite_rqt_8k.lef", "build/flow_8k_1200/views/kernite_rqt_8k_1200.v", "build/flow_8k_1200/views/kernite_rqt_8k_1200.def",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200.gds", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.lib",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.lib", "build/flow_8k_1200/views/kernite_rqt_8k_1200_slow.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_typical.spef",
    "build/flow_8k_1200/views/kernite_rqt_8k_1200_fast.spef", "build/flow_8k_1200/views/kernite_rqt_8k_1200_func.sdc", "build/flow_8k_1200/views/kernite_rqt_8k_1200_shift.sdc"]

# these two need a routed layout and the fitted RC table in use, and the second the timing that
# make signoff RELEASE=1 keeps in build/checks_8k_1200/slack/timing
[[fault]]
name = "rc_table_off"
build = "python3 tests/faults/rc_table_off.py build/flow_8k_1200/tech/rc.tcl"
command = "make CONFIG=kernite_rqt_8k_1200 check-rc"
says = "FAIL M4"
needs = ["build/flow_8k_1200/route.odb", "build/flow_8k_1200/tech/rc.tcl"]
release = true

[[fault]]
name = "slack_optimistic"
build = "python3 tests/faults/slack_shift.py build/checks_8k_1200/slack/timing"
command = "make CONFIG=kernite_rqt_8k_1200 check-slack SIGNOFF_TIMING=build/checks_8k_1200/slack/timing"
says = "FAIL grt setup margin"
needs = ["build/flow_8k_1200/placed.odb", "build/flow_8k_1200/cts.odb", "build/flow_8k_1200/grt.odb", "build/flow_8k_1200/grt.guide",
    "build/checks_8k_1200/slack/timing/SS/sta.tsv", "build/checks_8k_1200/slack/timing/TT/sta.tsv",
    "build/checks_8k_1200/slack/timing/FF/sta.tsv"]
release = true

# the same check, with the figure of the grade's open global-routing item in signoff/pending
# raised: a listed miss is printed OPEN only while its figure is the measured one
[[fault]]
name = "slack_listed_figure"
build = "python3 tests/faults/pending_figure.py signoff/pending slack_grt_setup_kernite_rqt_8k_1200"
command = "make CONFIG=kernite_rqt_8k_1200 check-slack SIGNOFF_TIMING=build/checks_8k_1200/slack/timing"
says = "FAIL grt setup slack"
needs = ["build/flow_8k_1200/placed.odb", "build/flow_8k_1200/cts.odb", "build/flow_8k_1200/grt.odb", "build/flow_8k_1200/grt.guide",
    "build/checks_8k_1200/slack/timing/SS/sta.tsv", "build/checks_8k_1200/slack/timing/TT/sta.tsv",
    "build/checks_8k_1200/slack/timing/FF/sta.tsv"]
release = true

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "no register has a writable bit at these positions (doc/interface.rst, Registers)"
