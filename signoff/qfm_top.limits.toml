# Twinflower-QFM top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of its own

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.482
uncertainty_ns = [0.01, 0.0745]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.port]]
name = "rx*_t*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "tod*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5              # of the 2% block budget; each partition takes 0.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_records_per_kcycle"   # FIGURE records_per_kcycle from the workload run
min = 600

# Outline at RTL freeze: 254.772 x 411.480 um, set by the partition column and the SRAM columns
[[goal]]
figure = "die_area_um2"
max = 104834
