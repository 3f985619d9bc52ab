# Cacoxenite-ISP: the specification's limits for the flat block isp_top
kind = "block"
kit = "asap7"

# Planned size at two lanes, the accepted lane count nearest the 80,000-cell estimate:
# about 300,000 cells from the measured one-lane netlist; the ceiling is set at twice that
cells = 600000

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.7407

# Core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

# APB clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# Original samples in; the budget holds in both directions of the interface
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Job descriptors in
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Results out
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Any other port in functional mode gets the tightest core interface budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, at the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
# Static drop, on each rail
ir_drop_pct = 3

[routing]
# M1 to M7 for signals, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Assumed power of each SRAM macro for the drop analysis
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0 }

# A block of eight candidates takes at most ceil(8 / LANES) x 176 + 48 cycles:
# 4 x 176 + 48 = 752 at two lanes, between consecutive results under the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 752

# and on an idle engine, from the job to its result
[[goal]]
figure = "bench_cold_block_cycles"
max = 752

# Outline fixed at the RTL freeze at two lanes: a 3:2 core of 372.222 x 248.130 um at 62%
# starting utilization, inside a die of 376.542 x 252.450 um
[[goal]]
figure = "die_area_um2"
max = 95060
