# Top level flow, from the partition abstract to placement

TOP := build/qfm_top
TOP_REPORTS := $(TOP)/reports
TOP_LOGS := $(TOP)/logs
ABSTRACT := $(PORT)/abstract
TOP_OWN_RTL := $(addprefix rtl/,qfm_pkg.sv qfm_sync.sv qfm_reset_sync.sv qfm_clock_gate.sv \
	qfm_clock_mux.sv qfm_sram_256x128.sv qfm_sram_128x64.sv qfm_table_bank.sv qfm_arbiter.sv \
	qfm_age_scan.sv qfm_table_pipe.sv qfm_event_fifo.sv qfm_regs.sv qfm_cfg_bridge.sv qfm_top.sv)
TOP_RTL := $(TOP_OWN_RTL) $(filter-out $(TOP_OWN_RTL),$(PORT_RTL))
TOP_FUNC_SDC := flow/sdc/qfm_top_func.sdc

# Synthesis settings
# The partition is a black box here, read from its RTL for its ports.
TOP_SYNTH_PERIOD ?= 1000
TOP_FLAVOURS ?= L R SL

# Placement and scan settings
TOP_DENSITY ?= 0.6
TOP_SCAN_CHAINS := 16 core_clk 17 core_clk 18 core_clk 19 cfg_clk
TOP_EARLY_INPUT ?= $(TOP)/5_place.odb

# Partition database that the abstract is written from
PORT_ABSTRACT_SOURCE ?= $(PORT)/5_place.odb

TOP_ENV = LEVEL=top DESIGN=qfm_top VT_FLAVOURS="$(TOP_FLAVOURS)" \
	EXTRA_LEFS=$(ABSTRACT)/qfm_port.lef EXTRA_LIBS=$(ABSTRACT)/qfm_port_SS.lib

.PHONY: abstract-port synth-top floorplan-top pdn-top scan-top place-top image-top top \
	early-top clean-top

abstract-port: $(ABSTRACT)/qfm_port.lef
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb
image-top: $(TOP)/5_place.png
top: place-top image-top

# Partition abstract
# Each corner's view is written in a session of its own, from the
# partition's SDC without its driving cell.
$(ABSTRACT)/abstract.sha: $(PORT_ABSTRACT_SOURCE) $(COMMON_TCL) flow/top/abstract.tcl $(PORT_FUNC_SDC) FORCE
	$(call stamp)

$(ABSTRACT)/qfm_port.lef $(ABSTRACT)/qfm_port_SS.lib $(ABSTRACT)/qfm_port_TT.lib \
		$(ABSTRACT)/qfm_port_FF.lib &: $(ABSTRACT)/abstract.sha
	@mkdir -p $(PORT_LOGS)
	for corner in SS TT FF; do \
	$(PORT_ENV) CORNERS=$$corner ODB_IN=$(PORT_ABSTRACT_SOURCE) SDC=$(PORT_FUNC_SDC) NO_DRIVING_CELL=1 \
	ABSTRACT_DIR=$(ABSTRACT) REPORTS=$(PORT_REPORTS)/abstract \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/abstract_$$corner.log flow/top/abstract.tcl > /dev/null \
	|| exit 1; done

# Synthesis
# OpenSTA reads no parameter list on a black box instance, and the
# partition is built with its defaults, so the list is dropped.
$(TOP)/1_synth.sha: $(TOP_RTL) flow/synth/synth.tcl flow/common/kit.tcl FORCE
	$(call stamp,$(TOP_SYNTH_PERIOD) $(TOP_FLAVOURS))

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	@mkdir -p $(TOP_LOGS)
	LEVEL=top DESIGN=qfm_top VT_FLAVOURS="$(TOP_FLAVOURS)" RTL="$(TOP_RTL)" NETLIST=$@ \
	REPORTS=$(TOP_REPORTS)/1_synth SYNTH_PERIOD=$(TOP_SYNTH_PERIOD) BLACKBOXES=qfm_port \
	$(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c flow/synth/synth.tcl
	perl -0pi -e 's/qfm_port #\(.*?\)\s*(u_port\d)/qfm_port $$1/gs' $@
	@cat $(TOP_REPORTS)/1_synth/synth_cells.rpt

# Floorplan
$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(ABSTRACT)/qfm_port.lef $(ABSTRACT)/qfm_port_SS.lib \
		$(COMMON_TCL) flow/top/floorplan.tcl $(TOP_FUNC_SDC) FORCE
	$(call stamp)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(TOP_ENV) NETLIST=$(TOP)/1_synth.v SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ \
	REPORTS=$(TOP_REPORTS)/2_floorplan $(OPENROAD_RUN) -log $(TOP_LOGS)/2_floorplan.log \
	flow/top/floorplan.tcl > /dev/null
	@cat $(TOP_REPORTS)/2_floorplan/floorplan.rpt

# Power grid
$(TOP)/3_pdn.sha: $(TOP)/2_floorplan.odb $(COMMON_TCL) flow/top/pdn.tcl FORCE
	$(call stamp)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sha
	$(TOP_ENV) ODB_IN=$(TOP)/2_floorplan.odb ODB_OUT=$@ REPORTS=$(TOP_REPORTS)/3_pdn \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/3_pdn.log flow/top/pdn.tcl > /dev/null
	@cat $(TOP_REPORTS)/3_pdn/grid.rpt

# Scan flops
$(TOP)/4_scan.sha: $(TOP)/3_pdn.odb $(COMMON_TCL) flow/scan/swap.tcl FORCE
	$(call stamp)

$(TOP)/4_scan.odb: $(TOP)/4_scan.sha
	$(TOP_ENV) ODB_IN=$(TOP)/3_pdn.odb ODB_OUT=$@ REPORTS=$(TOP_REPORTS)/4_scan \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/4_scan.log flow/scan/swap.tcl > /dev/null

# Placement
$(TOP)/5_place.sha: $(TOP)/4_scan.odb $(COMMON_TCL) flow/common/report.tcl flow/top/place.tcl \
		flow/scan/stitch.tcl $(TOP_FUNC_SDC) FORCE
	$(call stamp,$(TOP_DENSITY) $(TOP_SCAN_CHAINS) $(SYNC_FIRST_STAGE))

$(TOP)/5_place.odb: $(TOP)/5_place.sha
	$(TOP_ENV) STAGE=5_place ODB_IN=$(TOP)/4_scan.odb ODB_OUT=$@ DEF_OUT=$(TOP)/5_place.def \
	SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/5_place PLACE_DENSITY=$(TOP_DENSITY) \
	SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SYNC_FIRST_STAGE="$(SYNC_FIRST_STAGE)" \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/5_place.log flow/top/place.tcl > /dev/null
	@cat $(TOP_REPORTS)/5_place/5_place_figures.rpt

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/common/image.py
	$(PYTHON_EXE) flow/common/image.py $(TOP)/5_place.def $@ $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(TOP_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef $(CURDIR)/$(ABSTRACT)/qfm_port.lef \
	2> $(TOP_LOGS)/5_place_image.log

# Early sign-off
# CI can point it at the synthesized netlist with TOP_EARLY_INPUT.
early-top: $(TOP_EARLY_INPUT) $(ABSTRACT)/qfm_port.lef
	$(SIGNOFF) run signoff/qfm_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/qfm_top.early

clean-top:
	rm -rf $(TOP)
