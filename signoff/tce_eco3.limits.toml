# Sindoro-TCE sign-off limits for ECO 3 on the layout of release 1.2: the same limits as tce, from the specification
kind = "block"
kit = "asap7"

# twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# staging and reorder-buffer macro power for IR
[power.macro_mw]
fakeram7_128x64 = 1.8
fakeregfile_128x64 = 2.4

# clocks, functional mode
[[timing.clock]]
name = ["clk_eng"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_ctl"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# tile ports
[[timing.port]]
name = ["snap_*", "rest_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# hazard lookup
[[timing.port]]
name = ["haz_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# L2 channels
[[timing.port]]
name = ["l2w_*", "l2r_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
load_ff = 8

# AXI4-Lite slave on clk_ctl
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# switch commands, trap, interrupt and scan take the tile-port budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput and latency of the workload run
[[goal]]
figure = "bench_snapshot_cycles"
max = 64

[[goal]]
figure = "bench_drain_cycles"
max = 128

[[goal]]
figure = "bench_staged_restore_cycles"
max = 64

[[goal]]
figure = "bench_max_hazard_latency_cycles"
max = 3

# outline fixed at RTL freeze: 318.6 x 159.3 um from the 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 50753
