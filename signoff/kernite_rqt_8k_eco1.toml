include = "signoff/kernite_rqt_8k.limits.toml"
design = "designs/kernite_rqt_8k_eco1.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow_8k_eco1/synth/kernite_rqt.v"
def = "build/flow_8k_eco1/final/kernite_rqt.def"
gds = "build/flow_8k_eco1/final/kernite_rqt.gds"

# the ECO starts from the base's signed-off layout and keeps its ports, pins, outline, placement
# and clock tree; the cells that it adds, removes or resizes are listed with their reasons
[frozen]
start = "build/flow_8k/final/kernite_rqt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
input_ns = [0.0, 0.450]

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
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "no register has a writable bit at these positions (doc/interface.rst, Registers)"
