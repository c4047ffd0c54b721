# tern_pair_1ghz: two tern_sa_1ghz instances abutted west to east, from the specification

kind = "block"
kit = "asap7"
cells = 2000                   # twice the estimate of 1,000 port buffers and ties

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
name = "ahb*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Static IR drop: 2% per rail shared as 1.5% in tern_sa_1ghz and 0.5% here
[limits]
ir_drop_pct = 0.5

# Signals on M1 to M7; M8 and M9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"
