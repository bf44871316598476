# Sindoro-TCE sign-off configuration for ECO 2 on the layout of release 1.1
include = "signoff/tce_eco2.limits.toml"
design = "eco/eco2/design.json"
patience = 3
related_clocks = [["clk_eng", "clk_ctl"]]

# ECO layout run to judge, a folder under build/flow
[vars]
flow_run = "eco2"

[files]
synth = "build/eco2/synth/tce_top.v"
def = "build/flow/$flow_run/11_final.def"
gds = "build/flow/$flow_run/11_final.gds"

# seven-layer technology built from the installed kit
[platform]
lef = ["build/kit/lef/asap7_tech_7m.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/tce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[power]
workload = "test=workload"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# each reset is asserted and released through two flops in its own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_eng_n", "rst_ctl_n"]
modes = ["func"]
reason = "outside reset pins, synchronized for assertion and release in their own clock domains"

# scan_mode holds the synchronized resets inactive while shifting
[[crossing]]
scheme = "other"
from = ["rst_eng_n", "rst_ctl_n"]
modes = ["shift"]
reason = "in shift mode scan_mode forces the synchronizers' outputs inactive, so the reset pins reach no flop"

# the slave answers every transfer with OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the AXI4-Lite slave has no error response: every access is answered OKAY, as the interface specifies"

# inputs that the interface lets the engine ignore
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "snap_row"]
reason = "registers are word aligned, so address bits 1:0 are ignored; snapshot rows return a fixed two cycles after their request, so the engine places them by its own cadence and not by snap_row"

# hand-off views of the ECO layout, which keeps the released pins
# The committed views are those of release 1.0, so these items hold the ECO
# to the released abstract and pin order.
[[rebuilt]]
committed = "views/tce_top.lef"
built = "build/flow/$flow_run/views/tce_top.lef"

[[rebuilt]]
committed = "views/tce_top.pins"
built = "build/flow/$flow_run/views/tce_top.pins"

# the ECO starts from the routed layout of release 1.1, the layout of ECO 1
[frozen]
start = "build/flow/eco1/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 adds combinational logic in front of the 16 format flops and no flop, so every released cell keeps its place and the clock tree its sinks. Its added cells (eco2_) are counted as cells_added and bounded below; it removes, resizes and moves no released cell"

# bounds that the ECO 2 page derives
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 220

[[goal]]
figure = "cells_moved"
max = 0
