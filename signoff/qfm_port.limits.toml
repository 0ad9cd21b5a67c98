# Twinflower-QFM port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.482
uncertainty_ns = [0.01, 0.0745]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[limits]
ir_drop_pct = 0.5              # of the 2% block budget; the top takes 1.5

[routing]
top_layer = "M6"

# Outline at RTL freeze: 47.520 x 92.880 um, a 1:2 core at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4414
