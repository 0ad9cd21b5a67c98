# Simulation checks: four-state reset on the RTL, scan shift on the placed netlists

SIM_DIR := build/checks/sim
PYTHON_EXE ?= python3
OPENROAD ?= openroad
export SIM_TIMEOUT ?= 1800

.PHONY: sim sim-four-state sim-four-state-fault sim-scan sim-scan-fault

sim: sim-four-state sim-scan

# Four-state reset
DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

sim-four-state:
	tests/sim/four_state.sh $(SIM_DIR)/four_state $(DESIGN_FILES)

# The check must fail on a copy of the RTL whose ev_tvalid flop has no reset.
sim-four-state-fault:
	$(PYTHON_EXE) tests/faults/drop_reset.py --out $(SIM_DIR)/four_state_fault/rtl
	tests/sim/four_state.sh $(SIM_DIR)/four_state_fault $$(cat $(SIM_DIR)/four_state_fault/rtl/files.f); \
	test $$? -ne 0
	grep -q '^four_state: [0-9]* passed, [1-9][0-9]* failed$$' $(SIM_DIR)/four_state_fault/four_state.log
	@echo "sim-four-state-fault: the check failed on the bad RTL, as it must"

# Scan shift
# SCAN_LEVEL is port or top. SCAN_STAGE names the database that the netlist
# is written from, so the routed or final one can be checked the same way.
SCAN_LEVEL ?= port
SCAN_STAGE ?= 5_place
SCAN_NETLISTS_port := $(SIM_DIR)/netlist/qfm_port.v
SCAN_NETLISTS_top := $(SIM_DIR)/netlist/qfm_top.v $(SIM_DIR)/netlist/qfm_port.v

$(SIM_DIR)/netlist/%.v: build/%/$(SCAN_STAGE).odb tests/sim/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit tests/sim/write_netlist.tcl > $(@D)/$*.log

sim-scan: $(SCAN_NETLISTS_$(SCAN_LEVEL))
	tests/sim/scan_shift.sh $(SCAN_LEVEL) $(SIM_DIR)/scan_$(SCAN_LEVEL) $^

# The check must fail on a partition netlist with one flop's SI left open, and
# on one with one flop's SE tied low. The first is caught by the trace, the
# second by the shift.
sim-scan-fault: $(SIM_DIR)/netlist/qfm_port.v
	@mkdir -p $(SIM_DIR)/scan_fault
	$(PYTHON_EXE) tests/faults/scan_fault.py --mode cut $< $(SIM_DIR)/scan_fault/cut.v
	tests/sim/scan_shift.sh port $(SIM_DIR)/scan_fault/cut $(SIM_DIR)/scan_fault/cut.v; test $$? -ne 0
	grep -q '^scan_chains: .* with 0 drivers' $(SIM_DIR)/scan_fault/cut/chains.rpt
	$(PYTHON_EXE) tests/faults/scan_fault.py --mode enable $< $(SIM_DIR)/scan_fault/enable.v
	tests/sim/scan_shift.sh port $(SIM_DIR)/scan_fault/enable $(SIM_DIR)/scan_fault/enable.v; test $$? -ne 0
	grep -q '^scan_shift_port: [0-9]* passed, [1-9][0-9]* failed$$' $(SIM_DIR)/scan_fault/enable/scan.log
	@echo "sim-scan-fault: the check failed on both bad netlists, as it must"

# Bench with monitors
# The top-level testbench on the RTL, with monitors on rules inside the design that no port shows:
# grant to write-back within 8 cycles, no port popped in two cycles running, and the data of each
# toggle handshake held until its echo returns. Every run of design.json is run.
BENCH_RUNS := $(shell $(PYTHON_EXE) -c 'import json, shlex; print(" ".join(shlex.quote(run) for run in json.load(open("design.json"))["bench"]["plusargs"]))')
MONITOR_FAULTS := late_write pop_twice snapshot_every_cycle held_every_cycle

.PHONY: sim-monitors sim-monitors-fault

$(SIM_DIR)/design.f: design.json
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

sim-monitors: $(SIM_DIR)/design.f
	tests/sim/bench.sh $(SIM_DIR)/monitors monitor_tb $< $(BENCH_RUNS)

# The monitors must fail on a copy of the RTL with three more registers on the write path, an
# arbiter that repeats each pop in the next cycle, and both handshakes loading every cycle.
sim-monitors-fault:
	$(PYTHON_EXE) tests/faults/rtl_patch.py --out $(SIM_DIR)/faults/monitors_rtl $(MONITOR_FAULTS)
	tests/sim/bench.sh $(SIM_DIR)/faults/monitors monitor_tb $(SIM_DIR)/faults/monitors_rtl/files.f +test=cid; \
	test $$? -ne 0
	grep -q 'MONITOR FAIL write-back: .* written back 9 cycles after its grant' $(SIM_DIR)/faults/monitors/test=cid.log
	grep -q 'MONITOR FAIL pop spacing' $(SIM_DIR)/faults/monitors/test=cid.log
	grep -q 'MONITOR FAIL counters' $(SIM_DIR)/faults/monitors/test=cid.log
	grep -q 'MONITOR FAIL configuration' $(SIM_DIR)/faults/monitors/test=cid.log
	@echo "sim-monitors-fault: every monitor failed on its fault, as it must"

.PHONY: sim-mutants

# Mutants that survive the sign-off command's draw, each run against the test that now catches it.
# The first starts from all ones, as the command's mutant runs do.
# The record FIFO's head flag (partition mutant 96) matters only if the arbiter pops a port in two
# cycles running, so the last pair repeats every pop: the bench passes on the design and fails on the
# mutant.
sim-mutants:
	$(PYTHON_EXE) tests/faults/rtl_patch.py --out $(SIM_DIR)/mutants/config_rtl config_kept_in_reset
	tests/sim/bench.sh $(SIM_DIR)/mutants/config qfm_tb $(SIM_DIR)/mutants/config_rtl/files.f \
	'+test=resets +verilator+rand+reset+1'; test $$? -ne 0
	grep -q 'ERROR resets: QUIC of port 0 reset in the core reset' \
	'$(SIM_DIR)/mutants/config/test=resets,verilator+rand+reset+1.log'
	$(PYTHON_EXE) tests/faults/rtl_patch.py --out $(SIM_DIR)/mutants/snapshot_rtl snapshot_every_cycle
	tests/sim/bench.sh $(SIM_DIR)/mutants/snapshot monitor_tb $(SIM_DIR)/mutants/snapshot_rtl/files.f +test=linerate; \
	test $$? -ne 0
	grep -q 'MONITOR FAIL counters 3' $(SIM_DIR)/mutants/snapshot/test=linerate.log
	$(PYTHON_EXE) tests/faults/rtl_patch.py --out $(SIM_DIR)/mutants/repeat_rtl pop_twice
	tests/sim/bench.sh $(SIM_DIR)/mutants/repeat qfm_tb $(SIM_DIR)/mutants/repeat_rtl/files.f +test=linerate
	$(PYTHON_EXE) tests/faults/rtl_patch.py --out $(SIM_DIR)/mutants/head_rtl pop_twice head_fresh_kept
	tests/sim/bench.sh $(SIM_DIR)/mutants/head qfm_tb $(SIM_DIR)/mutants/head_rtl/files.f +test=linerate; \
	test $$? -ne 0
	@echo "sim-mutants: the two mutants were caught, and the head flag mutant only when pops repeat"

# Port counters past 2^29
# The counters cannot be written, so bit 29 is reached only by 2^29 frames, about 2.7 s of rx_clk
# and hours of simulation. The partition runs alone and CI does not run this.
COUNTER_FRAMES ?= 536875008

.PHONY: sim-counter-wrap sim-counter-wrap-fault

define counter_run
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique --Mdir $(1)/obj --top-module counter_tb -o counter \
	--build-jobs $(THREADS) -Irtl tests/sim/clock_cells.sv $$(cat $(2)) tests/sim/counter_tb.sv \
	> $(1)/build.log 2>&1
	( time $(1)/obj/counter +frames=$(COUNTER_FRAMES) ) > $(1)/counter.log 2>&1 || true
	tail -n 6 $(1)/counter.log
endef

$(SIM_DIR)/port.f: designs/qfm_port.json
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import json; print("\n".join(json.load(open("designs/qfm_port.json"))["files"]))' > $@

sim-counter-wrap: $(SIM_DIR)/port.f
	$(call counter_run,$(SIM_DIR)/counter,$<)
	grep -q '^COUNTER PASS$$' $(SIM_DIR)/counter/counter.log

# The same run must fail on a copy whose MISSES counter has bit 29 stuck at 0.
sim-counter-wrap-fault:
	$(PYTHON_EXE) tests/faults/rtl_patch.py --design designs/qfm_port.json --out $(SIM_DIR)/faults/counter_rtl misses_bit29
	$(call counter_run,$(SIM_DIR)/faults/counter,$(SIM_DIR)/faults/counter_rtl/files.f)
	grep -q '^COUNTER FAIL' $(SIM_DIR)/faults/counter/counter.log
	grep -q 'ERROR MISSES 4096 ' $(SIM_DIR)/faults/counter/counter.log
	@echo "sim-counter-wrap-fault: the run failed on the stuck bit, as it must"
