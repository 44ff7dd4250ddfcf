kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C_aged"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.9
max_fanout = 16
max_delay_ns = 4.25

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_lo"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.83]

[[timing.port]]
name = "lo_*"
modes = ["func"]
input_ns = [2.0, 7.53]
output_ns = [0.0, 3.53]
against = "pin"

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_point_cycles"
max = 64.0

# Outline fixed at RTL freeze: 3:2 at 52% starting utilization, die 2246.40 x 1504.44 um
[[goal]]
figure = "die_area_um2"
min = 3379000
max = 3380000
