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
TOP_SHIFT_SDC := flow/sdc/qfm_top_shift.sdc
TOP_OPEN_TCL := flow/common/kit.tcl flow/top/open.tcl
# The partition's views, which every stage that times the top reads
TOP_VIEWS = $(ABSTRACT)/qfm_port.lef $(ABSTRACT)/qfm_port_SS.lib $(ABSTRACT)/qfm_port_TT.lib \
	$(ABSTRACT)/qfm_port_FF.lib

# Synthesis settings
# The partition is a black box here, read from its RTL for its ports.
TOP_SYNTH_PERIOD ?= 1000
TOP_FLAVOURS ?= L R SL

# Placement and scan settings
TOP_DENSITY ?= 0.6
TOP_SCAN_CHAINS := 16 core_clk 17 core_clk 18 core_clk 19 cfg_clk
TOP_EARLY_INPUT ?= $(TOP)/5_place.odb

# Partition database that the abstract is written from, with its extracted
# parasitics. The routed partition gives the top its real clock insertion.
PORT_ABSTRACT_SOURCE ?= $(PORT)/9_final.odb
PORT_ABSTRACT_SPEF ?= $(PORT)/9_final.spef

TOP_ENV = LEVEL=top DESIGN=qfm_top VT_FLAVOURS="$(TOP_FLAVOURS)" \
	EXTRA_LEFS=$(ABSTRACT)/qfm_port.lef EXTRA_LIBS=$(ABSTRACT)/qfm_port_SS.lib

.PHONY: abstract-port synth-top floorplan-top pdn-top scan-top place-top image-top top \
	cts-top route-top eco-top finish-top gds-top image-route-top signoff-top early-top clean-top clock-plan-top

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
# partition's functional SDC without its driving cell; the test controls are
# released in the session, so that the views carry the scan arcs that the
# top's shift mode times.
$(ABSTRACT)/abstract.sha: $(PORT_ABSTRACT_SOURCE) $(PORT_ABSTRACT_SPEF) $(COMMON_TCL) flow/top/abstract.tcl \
		$(PORT_FUNC_SDC) FORCE
	$(call stamp,NO_DRIVING_CELL TEST_ARCS $(PORT_RAW_RESETS))

$(ABSTRACT)/qfm_port.lef $(ABSTRACT)/qfm_port_SS.lib $(ABSTRACT)/qfm_port_TT.lib \
		$(ABSTRACT)/qfm_port_FF.lib &: $(ABSTRACT)/abstract.sha
	@mkdir -p $(PORT_LOGS)
	for corner in SS TT FF; do \
	$(PORT_ENV) CORNERS=$$corner ODB_IN=$(PORT_ABSTRACT_SOURCE) SPEF_IN=$(PORT_ABSTRACT_SPEF) \
	SDC=$(PORT_FUNC_SDC) NO_DRIVING_CELL=1 TEST_ARCS=1 RAW_RESETS="$(PORT_RAW_RESETS)" \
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
$(TOP)/5_place.sha: $(TOP)/4_scan.odb $(TOP_VIEWS) $(COMMON_TCL) flow/common/report.tcl flow/top/place.tcl \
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

cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/8_eco.odb
finish-top: $(TOP)/9_final.odb
gds-top: $(TOP)/9_final.gds
image-route-top: $(TOP)/9_final.png

# Clock tree and repair settings
# The routed partition's core_clk tree takes 231 ps on average at SS from
# its pin to its registers (214 to 239), so the top's registers should be
# clocked that much after the partition pins. SRAM clock pins lead their
# input flops by 40 ps.
TOP_HOLD_MARGIN ?= 5
TOP_CORNERS := SS FF
TOP_PORT_CORE_LATENCY ?= 231
TOP_SRAM_CLOCK_LEAD ?= 40
# No SRAM clock pin comes more than this (ps) before the top's latest
# register at the tree stage. Against the latest register, the routed SRAM
# pins came up to 17.6 ps earlier than this stage's estimate in the routed
# runs second-make-signoff, clean-make-signoff and third-make-signoff (mean
# 1 to 9 ps earlier), so 58 ps leaves 4.4 ps of the 80 ps skew limit within
# the top after the route, before the final stage's trim.
TOP_SRAM_SPAN ?= 58
# The final stage holds each SRAM clock pin, routed, within this many ps of
# the top's latest register (flow/top/sram_trim.tcl), below the 80 ps skew
# limit within the top.
TOP_SRAM_TRIM_SPAN ?= 76
# The leaf trim tries this many single changes on the register tree.
TOP_TRIM_ATTEMPTS ?= 80
# Gated subtrees are centred this far (ps) after the free registers.
TOP_GATE_OFFSET ?= 0

# Clock trees
# The trees are built and repaired in func. The shift run then takes the rx
# and cfg muxes' test_clk from the core tree, buffers scan_en and repairs hold.
$(TOP)/6_cts.sha: $(TOP)/5_place.odb $(TOP_VIEWS) $(TOP_OPEN_TCL) flow/common/report.tcl flow/top/clock_taps.tcl \
		flow/top/cts.tcl flow/top/shift.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,$(TOP_HOLD_MARGIN) $(TOP_CORNERS) $(TOP_PORT_CORE_LATENCY) $(TOP_SRAM_CLOCK_LEAD) $(TOP_TRIM_ATTEMPTS) \
		$(TOP_GATE_OFFSET) $(TOP_SRAM_SPAN))

$(TOP)/6_cts.odb: $(TOP)/6_cts.sha
	$(TOP_ENV) STAGE=6_cts CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/5_place.odb ODB_OUT=$(TOP)/6_cts_func.odb \
	SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/6_cts HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	PORT_CORE_LATENCY=$(TOP_PORT_CORE_LATENCY) SRAM_CLOCK_LEAD=$(TOP_SRAM_CLOCK_LEAD) SRAM_SPAN=$(TOP_SRAM_SPAN) \
	TRIM_ATTEMPTS=$(TOP_TRIM_ATTEMPTS) GATE_OFFSET=$(TOP_GATE_OFFSET) \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/6_cts.log flow/top/cts.tcl > /dev/null
	@cat $(TOP_REPORTS)/6_cts/6_cts_figures.rpt
	$(TOP_ENV) STAGE=6_cts_shift CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/6_cts_func.odb ODB_OUT=$@ \
	SDC=$(TOP_SHIFT_SDC) REPORTS=$(TOP_REPORTS)/6_cts HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/6_cts_shift.log flow/top/shift.tcl > /dev/null
	@cat $(TOP_REPORTS)/6_cts/6_cts_shift_figures.rpt

# Routing
# Detailed routing starts only from a global route without overflow and
# with setup no worse than the floor (ps).
TOP_ROUTE_SETUP_FLOOR ?= -20
# Setup margins (ps) of the repair at global route and in the ECO rounds
TOP_ROUTE_SETUP_MARGIN ?= 20
TOP_ECO_SETUP_MARGIN ?= 10
# Func setup slack (ps) under which the shift round may not put a hold buffer
# on a net: the largest delay cell, HB4xp67, took 105.5 ps at SS at the
# ev_tready input (run top-third-gds), and the ECO's setup margin comes on top.
TOP_SHIFT_GUARD ?= 120

$(TOP)/7_route.sha: $(TOP)/6_cts.odb $(TOP_VIEWS) $(TOP_OPEN_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/top/clock_taps.tcl flow/top/route.tcl $(TOP_FUNC_SDC) FORCE
	$(call stamp,$(TOP_HOLD_MARGIN) $(TOP_CORNERS) $(TOP_ROUTE_SETUP_FLOOR) $(TOP_ROUTE_SETUP_MARGIN))

$(TOP)/7_route.odb: $(TOP)/7_route.sha
	$(TOP_ENV) STAGE=7_route CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/6_cts.odb ODB_OUT=$@ \
	GLOBAL_ODB_OUT=$(TOP)/7_groute.odb SPEF_OUT=$(TOP)/7_route.spef SDC=$(TOP_FUNC_SDC) \
	REPORTS=$(TOP_REPORTS)/7_route HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_SETUP_FLOOR=$(TOP_ROUTE_SETUP_FLOOR) \
	SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/7_route.log flow/top/route.tcl > /dev/null
	@cat $(TOP_REPORTS)/7_route/7_route_global_figures.rpt $(TOP_REPORTS)/7_route/7_route_figures.rpt

# The routed SPEF is written by the same session and read by the ECO rounds;
# without this rule a build from an empty folder stopped at once with 'No
# rule to make target' for it.
$(TOP)/7_route.spef: $(TOP)/7_route.odb ;

# Post-route ECO
# A repair round, then a touch-up round that only mends the misses left
# after its route, with delay cells at the load pins, to TOP_TOUCH_MARGIN
# (ps), the repair round's own margin: at 10 ps the func touch-up session
# found 606 endpoints to mend, enough cells to move many more wires. Each
# round has a func session, which edits without routing, and a shift
# session, which edits and routes for both (flow/top/eco_route.tcl). The
# console goes to a file of its own, which each session reads back for the
# router's errors.
TOP_TOUCH_MARGIN ?= 5
# A touch-up round edits and routes only when a slack is below this (ps) or
# a slew limit is broken. In run third-make-signoff the shift touch-up round
# routed the whole top for 40 minutes to take two hold endpoints from 4.6 ps
# to the margin.
TOP_TOUCH_TRIGGER ?= 2

$(TOP)/8_eco_rounds.sha: $(TOP)/7_route.odb $(TOP)/7_route.spef $(TOP_VIEWS) $(TOP_OPEN_TCL) flow/common/report.tcl \
		flow/common/parasitics.tcl flow/top/clock_taps.tcl flow/top/eco.tcl flow/top/eco_route.tcl flow/top/hold_mend.tcl \
		flow/top/view_derate.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,$(TOP_HOLD_MARGIN) $(TOP_CORNERS) $(TOP_ECO_SETUP_MARGIN) $(TOP_SHIFT_GUARD))

$(TOP)/8_eco_shift.odb $(TOP)/8_eco_shift.spef &: $(TOP)/8_eco_rounds.sha
	$(TOP_ENV) STAGE=8_eco_func CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/7_route.odb \
	SPEF_IN=$(TOP)/7_route.spef ODB_OUT=$(TOP)/8_eco_func.odb ROUTE_ROUND=0 CHANGED_NETS_OUT=$(TOP)/8_eco_func.nets \
	SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/8_eco HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FUNC_SLACK_OUT=$(TOP)/8_eco_func.slack \
	CONSOLE_LOG=$(TOP_LOGS)/8_eco_func.out $(OPENROAD_RUN) -log $(TOP_LOGS)/8_eco_func.log flow/top/eco.tcl \
	> $(TOP_LOGS)/8_eco_func.out
	$(TOP_ENV) STAGE=8_eco_shift CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/8_eco_func.odb \
	SPEF_IN=$(TOP)/7_route.spef CHANGED_NETS_IN=$(TOP)/8_eco_func.nets ODB_OUT=$(TOP)/8_eco_shift.odb \
	SPEF_OUT=$(TOP)/8_eco_shift.spef \
	SDC=$(TOP_SHIFT_SDC) REPORTS=$(TOP_REPORTS)/8_eco HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FUNC_SLACK_IN=$(TOP)/8_eco_func.slack SHIFT_GUARD=$(TOP_SHIFT_GUARD) \
	CONSOLE_LOG=$(TOP_LOGS)/8_eco_shift.out $(OPENROAD_RUN) -log $(TOP_LOGS)/8_eco_shift.log flow/top/eco.tcl \
	> $(TOP_LOGS)/8_eco_shift.out
	@cat $(TOP_REPORTS)/8_eco/8_eco_func_figures.rpt $(TOP_REPORTS)/8_eco/8_eco_shift_figures.rpt

$(TOP)/8_eco.sha: $(TOP)/8_eco_shift.odb $(TOP)/8_eco_shift.spef $(TOP_VIEWS) $(TOP_OPEN_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/top/clock_taps.tcl flow/top/hold_mend.tcl flow/top/eco_route.tcl flow/top/eco_touch.tcl flow/top/slew_mend.tcl \
		flow/top/view_derate.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,$(TOP_TOUCH_MARGIN) $(TOP_TOUCH_TRIGGER) $(TOP_CORNERS) $(TOP_ECO_SETUP_MARGIN))

$(TOP)/8_eco.odb $(TOP)/8_eco.spef &: $(TOP)/8_eco.sha
	$(TOP_ENV) STAGE=8_eco_touch_func CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/8_eco_shift.odb \
	SPEF_IN=$(TOP)/8_eco_shift.spef ODB_OUT=$(TOP)/8_eco_touch_func.odb \
	ROUTE_ROUND=0 CHANGED_NETS_OUT=$(TOP)/8_eco_touch_func.nets \
	SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/8_eco TOUCH_MARGIN=$(TOP_TOUCH_MARGIN) TOUCH_TRIGGER=$(TOP_TOUCH_TRIGGER) \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FUNC_SLACK_OUT=$(TOP)/8_eco_touch_func.slack \
	CONSOLE_LOG=$(TOP_LOGS)/8_eco_touch_func.out $(OPENROAD_RUN) -log $(TOP_LOGS)/8_eco_touch_func.log \
	flow/top/eco_touch.tcl > $(TOP_LOGS)/8_eco_touch_func.out
	$(TOP_ENV) STAGE=8_eco_touch_shift CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/8_eco_touch_func.odb \
	SPEF_IN=$(TOP)/8_eco_shift.spef CHANGED_NETS_IN=$(TOP)/8_eco_touch_func.nets \
	ODB_OUT=$(TOP)/8_eco.odb SPEF_OUT=$(TOP)/8_eco.spef \
	SDC=$(TOP_SHIFT_SDC) REPORTS=$(TOP_REPORTS)/8_eco TOUCH_MARGIN=$(TOP_TOUCH_MARGIN) TOUCH_TRIGGER=$(TOP_TOUCH_TRIGGER) \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FUNC_SLACK_IN=$(TOP)/8_eco_touch_func.slack \
	CONSOLE_LOG=$(TOP_LOGS)/8_eco_touch_shift.out $(OPENROAD_RUN) -log $(TOP_LOGS)/8_eco_touch_shift.log \
	flow/top/eco_touch.tcl > $(TOP_LOGS)/8_eco_touch_shift.out
	@cat $(TOP_REPORTS)/8_eco/8_eco_touch_func_figures.rpt $(TOP_REPORTS)/8_eco/8_eco_touch_shift_figures.rpt

# Antennas, fill and final views
# The GDS takes in the partition's own, which its flow writes.
PORT_GDS ?= $(PORT)/9_final.gds

$(TOP)/9_final.sha: $(TOP)/8_eco.odb $(TOP)/8_eco.spef $(TOP_VIEWS) $(PORT_GDS) $(TOP_OPEN_TCL) \
		flow/common/report.tcl flow/common/parasitics.tcl flow/top/clock_taps.tcl flow/top/sram_trim.tcl \
		flow/top/finish.tcl $(TOP_FUNC_SDC) FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_SRAM_TRIM_SPAN))

$(TOP)/9_final.odb $(TOP)/9_final.def $(TOP)/9_final.v $(TOP)/9_final.gds &: $(TOP)/9_final.sha
	$(TOP_ENV) STAGE=9_final CORNERS="$(TOP_CORNERS)" ODB_IN=$(TOP)/8_eco.odb ODB_OUT=$(TOP)/9_final.odb \
	SPEF_IN=$(TOP)/8_eco.spef SRAM_TRIM_SPAN=$(TOP_SRAM_TRIM_SPAN) \
	DEF_OUT=$(TOP)/9_final.def NETLIST_OUT=$(TOP)/9_final.v SPEF_OUT=$(TOP)/9_final.spef \
	GDS_OUT=$(TOP)/9_final.gds PORT_GDS=$(PORT_GDS) SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/9_final \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/9_final.log flow/top/finish.tcl > /dev/null
	@cat $(TOP_REPORTS)/9_final/9_final_figures.rpt

# The final SPEF is written by the same session and read by the views.
$(TOP)/9_final.spef: $(TOP)/9_final.odb ;

$(TOP)/9_final.png: $(TOP)/9_final.def flow/common/image.py
	$(PYTHON_EXE) flow/common/image.py $(TOP)/9_final.def $@ $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(TOP_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef $(CURDIR)/$(ABSTRACT)/qfm_port.lef \
	2> $(TOP_LOGS)/9_final_image.log

# Full sign-off of the top
# The levels check needs the partition's own passing run in build/signoff/qfm_port.
signoff-top: $(TOP)/9_final.gds
	$(SIGNOFF) run signoff/qfm_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/qfm_top

# Early sign-off
# CI can point it at the synthesized netlist with TOP_EARLY_INPUT.
early-top: $(TOP_EARLY_INPUT) $(ABSTRACT)/qfm_port.lef
	$(SIGNOFF) run signoff/qfm_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/qfm_top.early

clean-top:
	rm -rf $(TOP)

# Clock plan of one top stage at SS: on placement estimates up to the clock
# trees, on the stage's extracted wires from the route on
CLOCK_PLAN_STAGE ?= 9_final
CLOCK_PLAN_SPEF = $(wildcard $(TOP)/$(CLOCK_PLAN_STAGE).spef)

clock-plan-top:
	$(TOP_ENV) CORNERS=SS ODB_IN=$(TOP)/$(CLOCK_PLAN_STAGE).odb $(if $(CLOCK_PLAN_SPEF),SPEF_IN=$(CLOCK_PLAN_SPEF)) \
	SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS)/clock_plan PLAN_OUT=$(TOP_REPORTS)/clock_plan/$(CLOCK_PLAN_STAGE).rpt \
	$(OPENROAD_RUN) -log $(TOP_LOGS)/clock_plan_$(CLOCK_PLAN_STAGE).log flow/top/clock_plan.tcl > /dev/null
	@cat $(TOP_REPORTS)/clock_plan/$(CLOCK_PLAN_STAGE).rpt
