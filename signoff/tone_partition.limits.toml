# Limits of the partition, from the specification
kind = "block"
kit = "asap7"
cells = 48000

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
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The partition's share of the 2% drop per rail
[limits]
ir_drop_pct = 0.8
clock_slew_ps = 50

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.5 }

# Outline at 52% utilization of the routed partition (93.1 x 131.5 um), with two rows of rounding
[[goal]]
figure = "die_area_um2"
max = 12300
