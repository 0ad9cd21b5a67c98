# Twinflower-QFM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Layout runs repeat exactly only at one thread count, so it is pinned here.
# The layout stages of both levels run one after the other, so they take 12
# of the 15 cores; make signoff gives the other three to the partition's
# sign-off while the top is built (see Full sign-off below).
THREADS ?= 12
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
# The thread count is a setting of every stage: the partition's stages from
# the tree on, run once on four threads, gave another layout than on eight
# (setup +61.2 against +61.9 ps, 222.2 against 220.9 um2 of hold buffers,
# run top-fourth-eco), and the stamps did not show it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; echo 'threads $(THREADS)'; } > $@.new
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
# Raw reset inputs: the top bounds them to the partition's pins without the
# clock latency, so the abstract and its read-back take their checks so too.
PORT_RAW_RESETS := rst_rx_n rst_core_n

# Synthesis settings
# ABC maps the whole partition for the core period, which also covers rx_clk.
PORT_SYNTH_PERIOD ?= 1000
PORT_FLAVOURS ?= L R SL
PORT_PARAMS ?=

# Placement and scan settings
PORT_DENSITY ?= 0.66
PORT_SCAN_CHAINS := 0 rx_clk 1 rx_clk 2 rx_clk 3 core_clk
SYNC_FIRST_STAGE := *first_stage*

# Clock tree and repair settings
# Hold is repaired with a margin, since routing and extraction move it by a
# few ps. Stages after placement repair at SS and FF together.
PORT_HOLD_MARGIN ?= 5
PORT_CORNERS := SS FF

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

cts-port: $(PORT)/6_cts.odb
route-port: $(PORT)/7_route.odb
eco-port: $(PORT)/8_eco.odb
trim-port: $(PORT)/8_trim.odb
finish-port: $(PORT)/9_final.odb
gds-port: $(PORT)/9_final.gds

# Clock trees
# The trees are built and repaired in func, then hold is repaired in shift,
# whose test_clk times the crossings between the two trees.
$(PORT)/6_cts.sha: $(PORT)/5_place.odb $(COMMON_TCL) flow/common/report.tcl flow/common/hold.tcl \
		flow/port/cts.tcl $(PORT_FUNC_SDC) $(PORT_SHIFT_SDC) FORCE
	$(call stamp,$(PORT_HOLD_MARGIN) $(PORT_CORNERS))

$(PORT)/6_cts.odb: $(PORT)/6_cts.sha
	$(PORT_ENV) STAGE=6_cts CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/5_place.odb ODB_OUT=$(PORT)/6_cts_func.odb \
	SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/6_cts HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/6_cts.log flow/port/cts.tcl > /dev/null
	@cat $(PORT_REPORTS)/6_cts/6_cts_figures.rpt
	$(PORT_ENV) STAGE=6_cts_shift CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/6_cts_func.odb ODB_OUT=$@ \
	SDC=$(PORT_SHIFT_SDC) REPORTS=$(PORT_REPORTS)/6_cts HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/6_cts_shift.log flow/common/hold.tcl > /dev/null
	@cat $(PORT_REPORTS)/6_cts/6_cts_shift_figures.rpt

# Routing
# Detailed routing starts only from a global route without overflow and
# with setup no worse than the floor (ps).
PORT_ROUTE_SETUP_FLOOR ?= -20

$(PORT)/7_route.sha: $(PORT)/6_cts.odb $(COMMON_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/port/route.tcl $(PORT_FUNC_SDC) FORCE
	$(call stamp,$(PORT_HOLD_MARGIN) $(PORT_CORNERS) $(PORT_ROUTE_SETUP_FLOOR))

$(PORT)/7_route.odb: $(PORT)/7_route.sha
	$(PORT_ENV) STAGE=7_route CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/6_cts.odb ODB_OUT=$@ \
	GLOBAL_ODB_OUT=$(PORT)/7_groute.odb SPEF_OUT=$(PORT)/7_route.spef SDC=$(PORT_FUNC_SDC) \
	REPORTS=$(PORT_REPORTS)/7_route HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	ROUTE_SETUP_FLOOR=$(PORT_ROUTE_SETUP_FLOOR) \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/7_route.log flow/port/route.tcl > /dev/null
	@cat $(PORT_REPORTS)/7_route/7_route_global_figures.rpt $(PORT_REPORTS)/7_route/7_route_figures.rpt

# Post-route ECO
# One round in two sessions: the func session repairs and hands its changed
# nets over, and the shift session repairs and routes once for both modes.
# The console goes to a file of its own, because the router's errors reach it
# at once and the round reads them back.
$(PORT)/8_eco.sha: $(PORT)/7_route.odb $(COMMON_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/port/eco.tcl $(PORT_FUNC_SDC) $(PORT_SHIFT_SDC) FORCE
	$(call stamp,$(PORT_HOLD_MARGIN) $(PORT_CORNERS))

$(PORT)/8_eco.odb: $(PORT)/8_eco.sha
	$(PORT_ENV) STAGE=8_eco_func CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/7_route.odb \
	SPEF_IN=$(PORT)/7_route.spef ODB_OUT=$(PORT)/8_eco_func.odb ROUTE_ROUND=0 CHANGED_NETS_OUT=$(PORT)/8_eco_func.nets \
	SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/8_eco HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	CONSOLE_LOG=$(PORT_LOGS)/8_eco_func.out $(OPENROAD_RUN) -log $(PORT_LOGS)/8_eco_func.log flow/port/eco.tcl \
	> $(PORT_LOGS)/8_eco_func.out
	$(PORT_ENV) STAGE=8_eco_shift CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/8_eco_func.odb \
	SPEF_IN=$(PORT)/7_route.spef CHANGED_NETS_IN=$(PORT)/8_eco_func.nets ODB_OUT=$@ SPEF_OUT=$(PORT)/8_eco.spef \
	SDC=$(PORT_SHIFT_SDC) REPORTS=$(PORT_REPORTS)/8_eco HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	CONSOLE_LOG=$(PORT_LOGS)/8_eco_shift.out $(OPENROAD_RUN) -log $(PORT_LOGS)/8_eco_shift.log flow/port/eco.tcl \
	> $(PORT_LOGS)/8_eco_shift.out
	@cat $(PORT_REPORTS)/8_eco/8_eco_func_figures.rpt $(PORT_REPORTS)/8_eco/8_eco_shift_figures.rpt

# Hold-buffer trim
# Hold buffers that the routed partition can spare are taken out until they
# are PORT_TRIM_TARGET percent of the cell area. A buffer goes only while
# every path through it keeps the hold margin plus PORT_TRIM_MARGIN (ps) at
# SS and FF in both modes, and while setup at SS stays at the stage's worst
# slack or above. The trim margin covers flat timing, which reads hold
# inside the partition 4 to 6 ps worse than the partition alone. The func
# run lists what func can spare, the shift run takes from that list up to
# the target and routes, and each mode is then checked on the extracted
# result, at TT too. The target leaves 0.4 points of the 8% budget, about
# a hundred delay cells, for hold repair that flat timing may still ask of
# the partition.
PORT_TRIM_MARGIN ?= 5
PORT_TRIM_TARGET ?= 7.6
PORT_TRIM_CHECK_CORNERS := SS TT FF

$(PORT)/8_trim.sha: $(PORT)/8_eco.odb $(COMMON_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/port/eco_route.tcl flow/port/trim.tcl flow/port/trim_check.tcl $(PORT_FUNC_SDC) $(PORT_SHIFT_SDC) FORCE
	$(call stamp,$(PORT_HOLD_MARGIN) $(PORT_CORNERS) $(PORT_TRIM_MARGIN) $(PORT_TRIM_TARGET) $(PORT_TRIM_CHECK_CORNERS))

$(PORT)/8_trim.odb: $(PORT)/8_trim.sha
	$(PORT_ENV) STAGE=8_trim_choice CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/8_eco.odb SPEF_IN=$(PORT)/8_eco.spef \
	SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/8_trim HOLD_MARGIN=$(PORT_HOLD_MARGIN) TRIM_MARGIN=$(PORT_TRIM_MARGIN) \
	TRIM_LIST_OUT=$(PORT)/8_trim_func.list $(OPENROAD_RUN) -log $(PORT_LOGS)/8_trim_choice.log flow/port/trim.tcl > /dev/null
	$(PORT_ENV) STAGE=8_trim_route CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/8_eco.odb SPEF_IN=$(PORT)/8_eco.spef \
	ODB_OUT=$@ SPEF_OUT=$(PORT)/8_trim.spef SDC=$(PORT_SHIFT_SDC) REPORTS=$(PORT_REPORTS)/8_trim \
	HOLD_MARGIN=$(PORT_HOLD_MARGIN) TRIM_MARGIN=$(PORT_TRIM_MARGIN) TRIM_TARGET=$(PORT_TRIM_TARGET) \
	TRIM_LIST_IN=$(PORT)/8_trim_func.list TRIM_LIST_OUT=$(PORT)/8_trim.list CONSOLE_LOG=$(PORT_LOGS)/8_trim_route.out \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/8_trim_route.log flow/port/trim.tcl > $(PORT_LOGS)/8_trim_route.out
	$(PORT_ENV) STAGE=8_trim_func CORNERS="$(PORT_TRIM_CHECK_CORNERS)" ODB_IN=$@ SPEF_IN=$(PORT)/8_trim.spef \
	SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/8_trim HOLD_MARGIN=$(PORT_HOLD_MARGIN) TRIM_LIST_IN=$(PORT)/8_trim.list \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/8_trim_func.log flow/port/trim_check.tcl > /dev/null
	$(PORT_ENV) STAGE=8_trim_shift CORNERS="$(PORT_TRIM_CHECK_CORNERS)" ODB_IN=$@ SPEF_IN=$(PORT)/8_trim.spef \
	SDC=$(PORT_SHIFT_SDC) REPORTS=$(PORT_REPORTS)/8_trim HOLD_MARGIN=$(PORT_HOLD_MARGIN) TRIM_LIST_IN=$(PORT)/8_trim.list \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/8_trim_shift.log flow/port/trim_check.tcl > /dev/null
	@cat $(PORT_REPORTS)/8_trim/8_trim_func_trim.rpt $(PORT_REPORTS)/8_trim/8_trim_shift_trim.rpt
	@cat $(PORT_REPORTS)/8_trim/8_trim_func_figures.rpt $(PORT_REPORTS)/8_trim/8_trim_shift_figures.rpt

# Antennas, fill and final views
$(PORT)/9_final.sha: $(PORT)/8_trim.odb $(COMMON_TCL) flow/common/report.tcl flow/common/parasitics.tcl \
		flow/port/finish.tcl $(PORT_FUNC_SDC) FORCE
	$(call stamp,$(PORT_CORNERS))

$(PORT)/9_final.odb $(PORT)/9_final.def $(PORT)/9_final.v $(PORT)/9_final.gds &: $(PORT)/9_final.sha
	$(PORT_ENV) STAGE=9_final CORNERS="$(PORT_CORNERS)" ODB_IN=$(PORT)/8_trim.odb ODB_OUT=$(PORT)/9_final.odb \
	DEF_OUT=$(PORT)/9_final.def NETLIST_OUT=$(PORT)/9_final.v SPEF_OUT=$(PORT)/9_final.spef \
	GDS_OUT=$(PORT)/9_final.gds SDC=$(PORT_FUNC_SDC) REPORTS=$(PORT_REPORTS)/9_final \
	$(OPENROAD_RUN) -log $(PORT_LOGS)/9_final.log flow/port/finish.tcl > /dev/null
	@cat $(PORT_REPORTS)/9_final/9_final_figures.rpt

# The final SPEF is written by the same session. The top's abstract and the
# views read it, and without this rule a build from an empty folder stopped
# at once with 'No rule to make target' for it.
$(PORT)/9_final.spef: $(PORT)/9_final.odb ;

# Full sign-off of the partition
signoff-port: $(PORT)/9_final.gds
	$(SIGNOFF) run signoff/qfm_port.toml -j $(THREADS) --out build/signoff/qfm_port

early-port: $(PORT)/5_place.odb
	$(SIGNOFF) run signoff/qfm_port.toml -j $(THREADS) --early $(PORT)/5_place.odb --out build/signoff/qfm_port.early

clean-port:
	rm -rf $(PORT)

# Protocol models
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# Top level
-include flow/top/top.mk

# Hand-off views
-include flow/views/views.mk

# Own checks
-include tests/signoff/checks.mk
-include tests/sim/sim.mk
-include flow/report/report.mk

# Full sign-off
# Every level from its sources to GDS, the sign-off command on each, the
# views and the project's own checks, in one make run whose steps go side by
# side where they can: the top's synthesis and the four-state simulation
# beside the partition's stages, the partition's sign-off and scan
# simulation beside the top's stages, and the views and the top's scan
# simulation beside the top's sign-off. The own checks read both sign-off
# runs, so they come last. Each step logs to build/signoff/steps and leaves
# its verdict line there with its start and end; a step whose layout failed
# is counted as failed, and the closing line counts them. The layout stages
# keep THREADS; the sign-off runs get SIGNOFF_PORT_JOBS and SIGNOFF_TOP_JOBS
# cores and the views VIEWS_THREADS, so that no more than 15 are busy at once:
# 12 and 3 while the top is built, 10, 4 and the scan simulation during the
# top's sign-off. The own checks then run two at a time, each with four
# sessions. The partition took 3 h 6 min from synthesis to GDS at eight
# threads in run fifth-make-signoff (2.0 GHz cores, two routes in its repair
# round), against 1 h 18 min in run fourth-make-signoff on an earlier machine.
SIGNOFF_STEPS := sim-four-state signoff-port scan-final-port signoff-top scan-final-top views signoff-own
SIGNOFF_PORT_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 10
VIEWS_THREADS ?= 4
SIGNOFF_ARGS ?=
STEPS := build/signoff/steps
FINAL_FILES = $(PORT)/9_final.odb $(PORT)/9_final.gds $(PORT)/9_final.v $(PORT)/9_final.def \
	$(ABSTRACT)/qfm_port.lef $(ABSTRACT)/qfm_port_SS.lib $(ABSTRACT)/qfm_port_TT.lib $(ABSTRACT)/qfm_port_FF.lib \
	$(TOP)/9_final.odb $(TOP)/9_final.gds $(TOP)/9_final.v $(TOP)/9_final.def
# A step's own make takes the finished layout as it stands, so that two
# steps never check the same stage stamps at once.
STEP_MAKE = $(MAKE) -k --no-print-directory $(addprefix -o ,$(FINAL_FILES))

.PHONY: signoff signoff-steps scan-final-port scan-final-top release

scan-final-port:
	$(MAKE) --no-print-directory sim-scan SCAN_LEVEL=port SCAN_STAGE=9_final

scan-final-top:
	$(MAKE) --no-print-directory sim-scan SCAN_LEVEL=top SCAN_STAGE=9_final

# What each step waits for
STEP_INPUTS_sim-four-state :=
STEP_INPUTS_signoff-port = $(PORT)/9_final.gds
STEP_INPUTS_scan-final-port = $(PORT)/9_final.odb
STEP_INPUTS_signoff-top = $(TOP)/9_final.gds $(STEPS)/signoff-port.verdict
STEP_INPUTS_scan-final-top = $(TOP)/9_final.odb $(STEPS)/scan-final-port.verdict
STEP_INPUTS_views = $(PORT)/9_final.gds $(TOP)/9_final.gds
STEP_INPUTS_signoff-own = $(STEPS)/signoff-port.verdict $(STEPS)/signoff-top.verdict

STEP_COMMAND_signoff-port = $(SIGNOFF) run signoff/qfm_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_ARGS) --out build/signoff/qfm_port
STEP_COMMAND_signoff-top = $(SIGNOFF) run signoff/qfm_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out build/signoff/qfm_top
STEP_COMMAND_sim-four-state = $(STEP_MAKE) sim-four-state
STEP_COMMAND_scan-final-port = $(STEP_MAKE) scan-final-port
STEP_COMMAND_scan-final-top = $(STEP_MAKE) scan-final-top
STEP_COMMAND_views = $(STEP_MAKE) THREADS=$(VIEWS_THREADS) views
STEP_COMMAND_signoff-own = $(STEP_MAKE) -j 2 signoff-own

.SECONDEXPANSION:
$(STEPS)/%.verdict: $$(STEP_INPUTS_$$*)
	@mkdir -p $(STEPS)
	@start=$$(date +%H:%M); \
	if $(STEP_COMMAND_$*) > $(STEPS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  $* ($$start to $$(date +%H:%M), see $(STEPS)/$*.log)" | tee $@

signoff-steps: $(addprefix $(STEPS)/,$(addsuffix .verdict,$(SIGNOFF_STEPS)))

signoff:
	$(if $(and $(filter --record,$(SIGNOFF_ARGS)),$(filter --release,$(SIGNOFF_ARGS))),\
	$(error signoff: --record and --release need runs of their own, as the sign-off command refuses both at once))
	@mkdir -p $(STEPS)
	@rm -f $(STEPS)/*.verdict
	@echo "signoff: started $$(date +%H:%M) at commit $$(git rev-parse --short HEAD 2>/dev/null), $(THREADS) threads"
	@$(MAKE) -k -j 3 --no-print-directory signoff-steps || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if [ -f $(STEPS)/$$step.verdict ]; then \
	        grep -q '^PASS' $(STEPS)/$$step.verdict && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	    else \
	        echo "FAIL  $$step (not run: a stage before it failed)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "signoff: ended $$(date +%H:%M), $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release bars
# The sign-off command's release run on each level, each in a folder of its
# own, on the layouts that make signoff built and against the figures that
# its --record run wrote to runs/signoff.csv. Nothing may be open.
release:
	@mkdir -p build/signoff
	@start=$$(date +%H:%M); \
	$(SIGNOFF) run signoff/qfm_port.toml -j $(SIGNOFF_PORT_JOBS) --release --out build/signoff/qfm_port.release \
	    > build/signoff/qfm_port.release.log 2>&1 & port=$$!; \
	$(SIGNOFF) run signoff/qfm_top.toml -j $(SIGNOFF_TOP_JOBS) --release --out build/signoff/qfm_top.release \
	    > build/signoff/qfm_top.release.log 2>&1; top=$$?; wait $$port; port=$$?; \
	tail -n 1 build/signoff/qfm_port.release.log build/signoff/qfm_top.release.log; \
	echo "release: $$start to $$(date +%H:%M)"; \
	test $$port -eq 0 && test $$top -eq 0

# Landing checks
# Coverage joined them at RTL freeze.
CI_FUNCTION ?= lock,design,bench,coverage,mutants
include tests/ci.mk
