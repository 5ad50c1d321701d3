# rfa_lp.limits.toml: the specification's limits for release 2.0 of the RFA block,
# the low-power respin; the same as the block's own

kind  = "block"
kit   = "asap7"
# Ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

# M8 and M9 carry the power grid only
[routing]
top_layer = "M7"

# Each SRAM draws 2.5 mW for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Clocks, all three modes; setup uncertainty is 3% of the period, hold 8 ps
[[timing.clock]]
name           = ["clk_line"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.064
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func", "shift", "capture"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name           = ["tck_scan"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingress from the decoder, system-synchronous on clk_line
[[timing.port]]
name     = ["ing_*"]
modes    = ["func", "capture"]
input_ns = [0.040, 0.480]

# Egress to the host PCS on clk_core; egr_ready is the one input
[[timing.port]]
name      = ["egr_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Register port on clk_cfg
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained 400GbE client throughput, from the workload's FIGURE client_gbps
[[goal]]
figure = "bench_client_gbps"
min    = 425.0

# Worst ingress-to-egress latency in clk_core cycles, from FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 24

# Outline at RTL freeze: 1.6:1 core at 48% starting utilization with the
# 3.24 um margin, 186.192 x 118.800 um
[[goal]]
figure = "die_area_um2"
min    = 22000.0
max    = 22120.0
