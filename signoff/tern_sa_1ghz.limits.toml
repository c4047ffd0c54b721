# tern_sa_1ghz: the arrayable instance at its 1.0 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 standard cells

# Clocks by mode; scan modes run both clocks at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Port budgets by interface, as a share of the port's clock period
[[timing.port]]
name = "load_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xw_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xe_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Static IR drop: 2% per rail shared as 1.5% here and 0.5% at tern_pair
[limits]
ir_drop_pct = 1.5

# Signals on M1 to M7; M8 and M9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis: the specification's 3, 2 and 1 mW at
# 900 MHz, scaled with the clock to 1.0 GHz
[power]
macro_mw = { fakeram7_256x256 = 3.333, fakeram_256x128 = 2.222, fakeregfile_64x64 = 1.111 }

# Throughput: a step takes at most 32 cycles, so at 1.0 GHz at least 31.25
# million flips per second per chain
[[goal]]
figure = "bench_max_step_cycles"
max = 32

[[goal]]
figure = "chain_flip_rate_mhz"
value = "1000 * bench_workload_flips / (period_ns * bench_workload_cycles)"
min = 31.25

# Outline at RTL freeze: 52% starting utilization of 7,652 um2 of cells and
# 7,225 um2 of SRAM gives a 28,610 um2 core, 1.10 times as wide as tall,
# and a die of 179.712 x 163.35 um with its margin
[[goal]]
figure = "die_area_um2"
max = 29400
