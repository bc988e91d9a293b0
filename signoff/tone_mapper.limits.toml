# Limits of the top level, from the specification
kind = "block"
kit = "asap7"
cells = 28000

# Aged slow and fast libraries come from the project's grade script
[[corner]]
name = "SS_eol"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF_eol"
role = "fast"

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "coded_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "precoder_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's share of the 2% drop per rail
[limits]
ir_drop_pct = 1.2
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram7_64x28 = 1.0 }

# Sustained cycles per symbol period of all three radios
[[goal]]
figure = "bench_period_cycles"
max = 13600

# Outline of four partitions at 52%, the 52 um spine and the 8 um pair channel (250.4 x 283.8 um)
[[goal]]
figure = "die_area_um2"
max = 71100
