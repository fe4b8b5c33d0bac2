# Amadora-TRC top level
include = ["signoff/trc_top.limits.toml", "flow/trc_top_bumps.toml"]
design = "design.json"

# The partition's views: the built ones, or the committed hand-off copies in views/ (-D channel_views=views)
[vars]
channel_views = "build/channel/views"

# SRAMs, simulated by the models that keep the kit's read-then-write behaviour
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ==== Top modes and port budgets, set by constraints/trc_top_*.sdc ====

[[mode]]
name = "func"
sdc = ["constraints/trc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_top_shift.sdc"]

# Clock pins, driven by the chip's clock buffers
[[timing.port]]
name = ["clk_core", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Resets from the chip's clock controller
[[timing.port]]
name = ["rst_n", "core_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Test and scan pins in the functional mode
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every pin but the clocks in scan shift
[[timing.port]]
name = ["res*", "eval_*", "s_axil_*", "m_axis_*", "rst_n", "core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every other pin
[[timing.port]]
name = ["res*", "eval_*", "s_axil_*", "m_axis_*", "rst_n", "core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Channel partition, hardened at its own level (signoff/trc_channel.toml)
[[macro]]
name = "trc_channel"
lef = "$channel_views/trc_channel.lef"
gds = "build/channel/9_final.gds"
lib = { slow = "$channel_views/trc_channel_SS.lib", typical = "$channel_views/trc_channel_TT.lib", fast = "$channel_views/trc_channel_FF.lib" }
report = "build/channel/signoff/report.json"

# Scan flops are swapped in and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's three chains after global placement"

# Implementation, from flow/trc_top.mk
[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Coverage of the bench
[[coverage.exclude]]
module = "trc_channel_control"
text = ["default: begin"]
reason = "the capture state register holds only the six named codes, and no input leads to another"

# AXI4-Lite ports that the protocol fixes but the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is not decoded"
