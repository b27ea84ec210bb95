# Cerulean-PCU low-power revision targets, from the specification

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power is taken on the workload run at the slow corner in the functional
# mode, as for the 800 MHz block, so that the two figures compare
[power]
corner = "SS"
mode = "func"

# SRAM power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_256x32 = 0.6

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Fill port
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.680]

# Splat output
[[timing.port]]
name = "splat_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# AXI4-Lite and interrupt
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.250]

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_node_interval"
max = 3.0

# Measured Gaussian interval over ceil(64 / MAC_COUNT), at most zero. Goal
# formulas have no ceil(), so the bound is written as hinges that equal
# ceil(64 / n) at every allowed count n from 6 to 12.
[[goal]]
figure = "gaussian_interval_over_target"
value = "bench_gaussian_interval - (17 - bench_mac_units - max(bench_mac_units - 7, 0) + 2 * max(bench_mac_units - 8, 0) - max(bench_mac_units - 9, 0) + max(bench_mac_units - 11, 0))"
max = 0

# The low-power revision drops into the 800 MHz block's slot: the same
# 306.29 x 192.24 um die (1.6:1), within about one point of utilization either
# way.
[[goal]]
figure = "die_area_um2"
min = 57700
max = 60100

# Workload power, on the same run, corner and per-macro figures as the 800 MHz
# block's 63.5 mW (estimate about 38.8 mW)
[[goal]]
figure = "power_mw"
max = 40.0

# The workload takes no longer than on the 800 MHz block (27,843 core cycles)
[[goal]]
figure = "bench_cycles"
max = 28100
