include = "signoff/qfm_port.limits.toml"
design = "designs/qfm_port.json"
patience = 2

# build names the layout folder, so that a second build can be judged beside the first
[vars]
build = "build/qfm_port"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/9_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qfm_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/qfm_port_shift.sdc"]

# The top's SRAMs, simulated where the partition is tested, inside the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The second name of test_clk in shift, declared on the core_clk pin so that the two branches can
# differ in latency. It carries the limits of test_clk, and the crossings between the two names are
# the functional ones, listed for both modes below.
[[timing.clock]]
name = "test_core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_rx_n", "rst_core_n"]
reason = "in test mode the reset synchronizers are bypassed, so the tester's resets reach the registers directly, and they change only between shifts"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "shift"]
from = ["u_rec_fifo.read_gray", "u_rec_fifo.read_phase", "u_rec_fifo.u_write_state_sync.data_in", "u_config.request", "u_config.answer", "u_stats.request", "u_stats.answer"]
reason = "record FIFO Gray pointers and phases, and the toggles of the configuration and counter handshakes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n", "rst_core_n"]
reason = "each raw reset goes to its own domain's reset synchronizer and, for the record FIFO, through a synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
modes = ["func", "shift"]
from = ["u_rec_fifo.entries"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
modes = ["func", "shift"]
from = ["u_stats.snapshot", "u_config.held"]
reason = "held data, loaded on the synchronized toggle of its handshake"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Partition port budgets, set by the top: the chip's 1.0 ns on the stream plus the west strip, the
# arbiter's share of the core cycle on the record interface, and register-to-register elsewhere.
[[timing.port]]
name = "rx_t*"
modes = ["func", "shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "rec_pop"
modes = ["func", "shift"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
