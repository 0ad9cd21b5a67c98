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
# The tester holds every reset high in shift, so resets cross only in func.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.second_stage", "u_cfg_core_reset_sync.first_stage", "u_cfg_core_reset_sync.second_stage"]
reason = "each raw reset clears its reset synchronizers at once and is released through them; rst_core_n has one in the core domain and one in the cfg domain, which holds reg_ack low during a core reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
to = ["u_port0", "u_port1", "u_port2", "u_port3"]
reason = "the raw resets enter the partitions, where each domain's reset synchronizer takes them, and the partition's own sign-off checks that crossing"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["request_level", "ack_level"]
reason = "the register interface's request and acknowledgment levels, each seen through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["request_write", "request_address", "request_data", "read_data"]
reason = "held request and read data, stable while the level that qualifies them is high and read only behind its synchronizer"

# Register interface bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned and 16 bits wide at most, so address bits 1:0 and data bits 31:16 are not held"

[[allow]]
what = "unread_input"
names = ["tod[0]", "tod[1]", "tod[2]", "tod[3]", "tod[4]", "tod[5]", "tod[30]", "tod[31]", "tod[32]", "tod[33]", "tod[34]", "tod[35]", "tod[36]", "tod[37]", "tod[38]", "tod[39]", "tod[40]", "tod[41]", "tod[42]", "tod[43]", "tod[44]", "tod[45]", "tod[46]", "tod[47]"]
reason = "flow stamps take tod bits 29:6 and the age tick one of bits 26:12, so the rest of the chip's time-of-day bus is not read"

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
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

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
