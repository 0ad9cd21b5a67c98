include = "signoff/qfm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/qfm_top/1_synth.v"
odb = "build/qfm_top/9_final.odb"
gds = "build/qfm_top/9_final.gds"

# Bump points on the M9 straps under each 16 um pad, from flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 7.360, 18.240], ["M9", 17.360, 18.240], ["M9", 57.360, 18.240], ["M9", 67.360, 18.240], ["M9", 107.360, 18.240], ["M9", 117.360, 18.240], ["M9", 157.360, 18.240], ["M9", 167.360, 18.240], ["M9", 207.360, 18.240], ["M9", 217.360, 18.240], ["M9", 7.360, 68.240], ["M9", 17.360, 68.240], ["M9", 57.360, 68.240], ["M9", 67.360, 68.240], ["M9", 107.360, 68.240], ["M9", 117.360, 68.240], ["M9", 157.360, 68.240], ["M9", 167.360, 68.240], ["M9", 207.360, 68.240], ["M9", 217.360, 68.240], ["M9", 7.360, 118.240], ["M9", 17.360, 118.240], ["M9", 57.360, 118.240], ["M9", 67.360, 118.240], ["M9", 107.360, 118.240], ["M9", 117.360, 118.240], ["M9", 157.360, 118.240], ["M9", 167.360, 118.240], ["M9", 207.360, 118.240], ["M9", 217.360, 118.240], ["M9", 7.360, 168.240], ["M9", 17.360, 168.240], ["M9", 57.360, 168.240], ["M9", 67.360, 168.240], ["M9", 107.360, 168.240], ["M9", 117.360, 168.240], ["M9", 157.360, 168.240], ["M9", 167.360, 168.240], ["M9", 207.360, 168.240], ["M9", 217.360, 168.240], ["M9", 7.360, 218.240], ["M9", 17.360, 218.240], ["M9", 57.360, 218.240], ["M9", 67.360, 218.240], ["M9", 107.360, 218.240], ["M9", 117.360, 218.240], ["M9", 157.360, 218.240], ["M9", 167.360, 218.240], ["M9", 207.360, 218.240], ["M9", 217.360, 218.240], ["M9", 7.360, 268.240], ["M9", 17.360, 268.240], ["M9", 57.360, 268.240], ["M9", 67.360, 268.240], ["M9", 107.360, 268.240], ["M9", 117.360, 268.240], ["M9", 157.360, 268.240], ["M9", 167.360, 268.240], ["M9", 207.360, 268.240], ["M9", 217.360, 268.240], ["M9", 7.360, 318.240], ["M9", 17.360, 318.240], ["M9", 57.360, 318.240], ["M9", 67.360, 318.240], ["M9", 107.360, 318.240], ["M9", 117.360, 318.240], ["M9", 157.360, 318.240], ["M9", 167.360, 318.240], ["M9", 207.360, 318.240], ["M9", 217.360, 318.240], ["M9", 7.360, 368.240], ["M9", 17.360, 368.240], ["M9", 57.360, 368.240], ["M9", 67.360, 368.240], ["M9", 107.360, 368.240], ["M9", 117.360, 368.240], ["M9", 157.360, 368.240], ["M9", 167.360, 368.240], ["M9", 207.360, 368.240], ["M9", 217.360, 368.240]]
sources.VSS = [["M9", 34.160, 43.240], ["M9", 44.160, 43.240], ["M9", 84.160, 43.240], ["M9", 94.160, 43.240], ["M9", 134.160, 43.240], ["M9", 144.160, 43.240], ["M9", 184.160, 43.240], ["M9", 194.160, 43.240], ["M9", 234.160, 43.240], ["M9", 244.160, 43.240], ["M9", 34.160, 93.240], ["M9", 44.160, 93.240], ["M9", 84.160, 93.240], ["M9", 94.160, 93.240], ["M9", 134.160, 93.240], ["M9", 144.160, 93.240], ["M9", 184.160, 93.240], ["M9", 194.160, 93.240], ["M9", 234.160, 93.240], ["M9", 244.160, 93.240], ["M9", 34.160, 143.240], ["M9", 44.160, 143.240], ["M9", 84.160, 143.240], ["M9", 94.160, 143.240], ["M9", 134.160, 143.240], ["M9", 144.160, 143.240], ["M9", 184.160, 143.240], ["M9", 194.160, 143.240], ["M9", 234.160, 143.240], ["M9", 244.160, 143.240], ["M9", 34.160, 193.240], ["M9", 44.160, 193.240], ["M9", 84.160, 193.240], ["M9", 94.160, 193.240], ["M9", 134.160, 193.240], ["M9", 144.160, 193.240], ["M9", 184.160, 193.240], ["M9", 194.160, 193.240], ["M9", 234.160, 193.240], ["M9", 244.160, 193.240], ["M9", 34.160, 243.240], ["M9", 44.160, 243.240], ["M9", 84.160, 243.240], ["M9", 94.160, 243.240], ["M9", 134.160, 243.240], ["M9", 144.160, 243.240], ["M9", 184.160, 243.240], ["M9", 194.160, 243.240], ["M9", 234.160, 243.240], ["M9", 244.160, 243.240], ["M9", 34.160, 293.240], ["M9", 44.160, 293.240], ["M9", 84.160, 293.240], ["M9", 94.160, 293.240], ["M9", 134.160, 293.240], ["M9", 144.160, 293.240], ["M9", 184.160, 293.240], ["M9", 194.160, 293.240], ["M9", 234.160, 293.240], ["M9", 244.160, 293.240], ["M9", 34.160, 343.240], ["M9", 44.160, 343.240], ["M9", 84.160, 343.240], ["M9", 94.160, 343.240], ["M9", 134.160, 343.240], ["M9", 144.160, 343.240], ["M9", 184.160, 343.240], ["M9", 194.160, 343.240], ["M9", 234.160, 343.240], ["M9", 244.160, 343.240], ["M9", 34.160, 393.240], ["M9", 44.160, 393.240], ["M9", 84.160, 393.240], ["M9", 94.160, 393.240], ["M9", 134.160, 393.240], ["M9", 144.160, 393.240], ["M9", 184.160, 393.240], ["M9", 194.160, 393.240], ["M9", 234.160, 393.240], ["M9", 244.160, 393.240]]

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
gds = "build/qfm_port/9_final.gds"
lib = { slow = "build/qfm_port/abstract/qfm_port_SS.lib", typical = "build/qfm_port/abstract/qfm_port_TT.lib", fast = "build/qfm_port/abstract/qfm_port_FF.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
reason = "in test mode the reset synchronizers are bypassed, so the tester's resets reach the registers directly, and they change only between shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
reason = "each raw reset goes to its own domain's reset synchronizer, at the top or inside a partition"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_bridge.request_level", "u_regs.ack_level"]
reason = "the register interface's request and acknowledgment levels, each seen through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_address", "u_cfg_bridge.request_data", "u_regs.read_data"]
reason = "held request and read data, stable while the level that qualifies them is high and read only behind its synchronizer"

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
