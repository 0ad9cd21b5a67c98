# Twinflower-QFM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
export TMPDIR := /tmp
export THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Stage stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten
# only when they change, so a stage reruns on new content, never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl

# build is a link into the machine's cache, whose folder may not exist yet.
$(shell mkdir -p "$$(readlink -f build)")

.PHONY: all port synth-port floorplan-port pdn-port scan-port place-port image-port \
	early-port model clean-port FORCE
FORCE:

all: port

# Port partition

PORT := build/qfm_port
PORT_REPORTS := $(PORT)/reports
PORT_LOGS := $(PORT)/logs
PORT_RTL := $(addprefix rtl/,qfm_pkg.sv qfm_sync.sv qfm_reset_sync.sv qfm_clock_gate.sv \
	qfm_rx_capture.sv qfm_parse_l2l3.sv qfm_parse_quic.sv qfm_key_order.sv qfm_key_hash.sv \
	qfm_rec_fifo.sv qfm_port_stats.sv qfm_port_config.sv qfm_port.sv)
PORT_FUNC_SDC := flow/sdc/qfm_port_func.sdc
PORT_SHIFT_SDC := flow/sdc/qfm_port_shift.sdc

# Synthesis settings
# ABC maps the whole partition for the core period, which also covers rx_clk.
PORT_SYNTH_PERIOD ?= 1000
PORT_FLAVOURS ?= L R SL
PORT_PARAMS ?=

# Placement and scan settings
PORT_DENSITY ?= 0.66
PORT_SCAN_CHAINS := 0 rx_clk 1 rx_clk 2 rx_clk 3 core_clk
SYNC_FIRST_STAGE := *first_stage*

PORT_ENV = LEVEL=port DESIGN=qfm_port VT_FLAVOURS="$(PORT_FLAVOURS)"

port: place-port image-port
synth-port: $(PORT)/1_synth.v
floorplan-port: $(PORT)/2_floorplan.odb
pdn-port: $(PORT)/3_pdn.odb
scan-port: $(PORT)/4_scan.odb
place-port: $(PORT)/5_place.odb
image-port: $(PORT)/5_place.png

$(PORT)/1_synth.sha: $(PORT_RTL) flow/synth/synth.tcl flow/common/kit.tcl FORCE
	$(call stamp,$(PORT_SYNTH_PERIOD) $(PORT_FLAVOURS) $(PORT_PARAMS))

$(PORT)/1_synth.v: $(PORT)/1_synth.sha
	@mkdir -p $(PORT_LOGS)
	$(PORT_ENV) RTL="$(PORT_RTL)" NETLIST=$@ REPORTS=$(PORT_REPORTS)/1_synth \
	SYNTH_PERIOD=$(PORT_SYNTH_PERIOD) PARAMS="$(PORT_PARAMS)" \
	$(YOSYS) -q -l $(PORT_LOGS)/1_synth.log -c flow/synth/synth.tcl
	@cat $(PORT_REPORTS)/1_synth/synth_cells.rpt

$(PORT)/2_floorplan.sha: $(PORT)/1_synth.v $(COMMON_TCL) flow/port/floorplan.tcl flow/port/pins.tcl FORCE
	$(call stamp)

$(PORT)/2_floorplan.odb: $(PORT)/2_floorplan.sha
	$(PORT_ENV) NETLIST=$(PORT)/1_synth.v ODB_OUT=$@ \
	REPORTS=$(PORT_REPORTS)/2_floorplan $(OPENROAD_RUN) -log $(PORT_LOGS)/2_floorplan.log \
	flow/port/floorplan.tcl > /dev/null
	@cat $(PORT_REPORTS)/2_floorplan/floorplan.rpt

$(PORT)/3_pdn.sha: $(PORT)/2_floorplan.odb $(COMMON_TCL) flow/port/pdn.tcl FORCE
	$(call stamp)

$(PORT)/3_pdn.odb: $(PORT)/3_pdn.sha
	$(PORT_ENV) ODB_IN=$(PORT)/2_floorplan.odb ODB_OUT=$@ REPORTS=$(PORT_REPORTS)/3_pdn \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/3_pdn.log flow/port/pdn.tcl > /dev/null

$(PORT)/4_scan.sha: $(PORT)/3_pdn.odb $(COMMON_TCL) flow/scan/swap.tcl FORCE
	$(call stamp)

$(PORT)/4_scan.odb: $(PORT)/4_scan.sha
	$(PORT_ENV) ODB_IN=$(PORT)/3_pdn.odb ODB_OUT=$@ REPORTS=$(PORT_REPORTS)/4_scan \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/4_scan.log flow/scan/swap.tcl > /dev/null

$(PORT)/5_place.sha: $(PORT)/4_scan.odb $(COMMON_TCL) flow/common/report.tcl flow/port/place.tcl \
		flow/port/pins.tcl flow/scan/stitch.tcl $(PORT_FUNC_SDC) FORCE
	$(call stamp,$(PORT_DENSITY) $(PORT_SCAN_CHAINS) $(SYNC_FIRST_STAGE))

$(PORT)/5_place.odb: $(PORT)/5_place.sha
	$(PORT_ENV) STAGE=5_place ODB_IN=$(PORT)/4_scan.odb ODB_OUT=$@ DEF_OUT=$(PORT)/5_place.def \
	SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/5_place PLACE_DENSITY=$(PORT_DENSITY) \
	SCAN_CHAINS="$(PORT_SCAN_CHAINS)" SYNC_FIRST_STAGE="$(SYNC_FIRST_STAGE)" \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/5_place.log flow/port/place.tcl > /dev/null
	@cat $(PORT_REPORTS)/5_place/5_place_figures.rpt

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
$(PORT)/5_place.png: $(PORT)/5_place.odb flow/common/image.py
	$(PYTHON_EXE) flow/common/image.py $(PORT)/5_place.def $@ $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(PORT_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	2> $(PORT_LOGS)/5_place_image.log

early-port: $(PORT)/5_place.odb
	$(SIGNOFF) run signoff/qfm_port.toml --early $(PORT)/5_place.odb --out build/signoff/qfm_port.early

clean-port:
	rm -rf $(PORT)

# Protocol models
model:
	$(MAKE) -C model

# Top level
-include flow/top/top.mk

# Own checks
-include tests/signoff/checks.mk
-include tests/sim/sim.mk

# Landing checks
CI_FUNCTION ?= lock,design,bench
include tests/ci.mk
