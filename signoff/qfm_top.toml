include = "signoff/qfm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/qfm_top/1_synth.v"
odb = "build/qfm_top/6_final.odb"
gds = "build/qfm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qfm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/qfm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "qfm_port"
lef = "build/qfm_port/abstract/qfm_port.lef"
gds = "build/qfm_port/6_final.gds"
lib = { slow = "build/qfm_port/abstract/qfm_port_SS.lib", typical = "build/qfm_port/abstract/qfm_port_TT.lib", fast = "build/qfm_port/abstract/qfm_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Budgets the locked limits leave open. In func the scan inputs are held at 0 but still carry a delay;
# in shift the functional ports are timed against test_clk like any other port.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rx*_t*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tod*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
