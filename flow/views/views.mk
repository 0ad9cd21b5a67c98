# Hand-off views of both levels, each read back before make views passes
#
# Inputs, written by the stages and not rebuilt here when make is given -o
# for each of them:
#   $(PORT)/9_final.odb, .spef, .gds
#   $(ABSTRACT)/qfm_port.lef, qfm_port_SS.lib, qfm_port_TT.lib, qfm_port_FF.lib
#   $(TOP)/9_final.odb, .spef, .gds
# The views go to $(VIEWS)/qfm_port and $(VIEWS)/qfm_top (view_files below),
# the read-back logs and verdicts to $(VIEWS_CHECK).
#
# The kit has one set of extraction rules, so the sign-off command extracts
# once and times SS, TT and FF on the same parasitics, and the flow extracts
# with the same rules (flow/common/parasitics.tcl). The one SPEF of each
# level is therefore that of every corner.

STA ?= sta
VIEWS := build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_CHECK := $(VIEWS)/check
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_STA = $(STA) -no_init -no_splash -exit -threads $(THREADS)
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_CELL_LEFS := $(foreach flavour,$(sort $(PORT_FLAVOURS) $(TOP_FLAVOURS)),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VIEW_LEFS := $(KIT_CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef

# Liberty read-back tolerance (ps)
# Each arc of a view is compared with the same arc measured on the final
# layout with its SPEF, under the conditions that write_timing_model used.
# On run third-make-signoff's layout the 5,184 arcs of the top and the 1,628
# of the partition agreed within 0.001 ps at every corner, the rounding of
# the tables, except two reset arcs of the partition's abstract that are
# 9 to 16 ps short of their layout. 1 ps leaves room for the rounding and
# still fails on a driving cell counted into the arcs, on a clock to output
# from the wrong corner, and on a load left in the delays (28 ps on that
# layout's reg_rdata at SS).
VIEW_TOLERANCE ?= 1.0

# The partition's abstract is written with the scan controls free and
# test_mode held everywhere but at the scan output gates
# (flow/top/abstract.tcl), and the read-back times its layout alike.
PORT_VIEW_TEST_FREE := scan_en scan_in*
PORT_VIEW_TEST_MODE_FREE_AT := scan_out_gate_*

.PHONY: views views-port views-top views-faults clean-views

# Copies
# Each is redone only when its source's content changes.
define copy_view
$(1): $(VIEWS_STAMPS)/$(notdir $(1)).sha
	@mkdir -p $$(@D)
	cp $(2) $(1)

$(VIEWS_STAMPS)/$(notdir $(1)).sha: $(2) FORCE
	$$(call stamp)
endef

$(eval $(call copy_view,$(VIEWS)/qfm_port/qfm_port.gds,$(PORT)/9_final.gds))
$(eval $(call copy_view,$(VIEWS)/qfm_port/qfm_port.spef,$(PORT)/9_final.spef))
$(eval $(call copy_view,$(VIEWS)/qfm_port/qfm_port.lef,$(ABSTRACT)/qfm_port.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call copy_view,$(VIEWS)/qfm_port/qfm_port_$(corner).lib,$(ABSTRACT)/qfm_port_$(corner).lib)))
$(eval $(call copy_view,$(VIEWS)/qfm_top/qfm_top.gds,$(TOP)/9_final.gds))
$(eval $(call copy_view,$(VIEWS)/qfm_top/qfm_top.spef,$(TOP)/9_final.spef))

# Netlists, and the top's abstract
$(VIEWS_STAMPS)/qfm_port_layout.sha: $(PORT)/9_final.odb flow/views/layout.tcl FORCE
	$(call stamp)

$(VIEWS)/qfm_port/qfm_port.v $(VIEWS)/qfm_port/qfm_port_logical.v &: $(VIEWS_STAMPS)/qfm_port_layout.sha
	@mkdir -p $(VIEWS)/qfm_port $(VIEWS_CHECK)/qfm_port
	ODB_IN=$(PORT)/9_final.odb NETLIST_OUT=$(VIEWS)/qfm_port/qfm_port.v \
	LOGICAL_OUT=$(VIEWS)/qfm_port/qfm_port_logical.v \
	$(OPENROAD_RUN) -log $(VIEWS_CHECK)/qfm_port/layout.log flow/views/layout.tcl > /dev/null

$(VIEWS_STAMPS)/qfm_top_layout.sha: $(TOP)/9_final.odb flow/views/layout.tcl FORCE
	$(call stamp)

$(VIEWS)/qfm_top/qfm_top.v $(VIEWS)/qfm_top/qfm_top_logical.v $(VIEWS)/qfm_top/qfm_top.lef &: \
		$(VIEWS_STAMPS)/qfm_top_layout.sha
	@mkdir -p $(VIEWS)/qfm_top $(VIEWS_CHECK)/qfm_top
	ODB_IN=$(TOP)/9_final.odb NETLIST_OUT=$(VIEWS)/qfm_top/qfm_top.v \
	LOGICAL_OUT=$(VIEWS)/qfm_top/qfm_top_logical.v LEF_OUT=$(VIEWS)/qfm_top/qfm_top.lef \
	$(OPENROAD_RUN) -log $(VIEWS_CHECK)/qfm_top/layout.log flow/views/layout.tcl > /dev/null

# The top's Liberty, one corner a session, on the partition's view of that corner
define top_liberty
$(VIEWS_STAMPS)/qfm_top_$(1).lib.sha: $(TOP)/9_final.odb $(TOP)/9_final.spef $(ABSTRACT)/qfm_port_$(1).lib \
		$(TOP_OPEN_TCL) $(TOP_FUNC_SDC) flow/views/liberty.tcl FORCE
	$$(call stamp,NO_DRIVING_CELL NO_LOAD)

$(VIEWS)/qfm_top/qfm_top_$(1).lib: $(VIEWS_STAMPS)/qfm_top_$(1).lib.sha
	@mkdir -p $(VIEWS)/qfm_top $(VIEWS_CHECK)/qfm_top
	$(TOP_ENV) CORNERS=$(1) ODB_IN=$(TOP)/9_final.odb SPEF_IN=$(TOP)/9_final.spef SDC_IN=$(TOP_FUNC_SDC) \
	LIBERTY_OUT=$$@ REPORTS=$(VIEWS_CHECK)/qfm_top \
	$(OPENROAD_RUN) -log $(VIEWS_CHECK)/qfm_top/liberty_$(1).log flow/views/liberty.tcl > /dev/null
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_liberty,$(corner))))

# SDC of a level and mode, as the sign-off command reads it, with the
# figures that its source gives for the read-back
# $(1) design, $(2) stage folder, $(3) session settings, $(4) session
# scripts, the first one opening the design, $(5) further inputs, $(6) mode
define sdc_view
$(VIEWS_STAMPS)/$(1)_$(6).sdc.sha: $(2)/9_final.odb $(2)/9_final.spef flow/sdc/$(1)_$(6).sdc $(4) $(5) \
		flow/common/parasitics.tcl flow/views/sdc.tcl flow/views/figures.tcl FORCE
	$$(call stamp,$(VIEW_CORNERS))

$(VIEWS)/$(1)/$(1)_$(6).sdc $(VIEWS_CHECK)/$(1)/$(6).figures &: $(VIEWS_STAMPS)/$(1)_$(6).sdc.sha
	@mkdir -p $(VIEWS)/$(1) $(VIEWS_CHECK)/$(1)
	$(3) CORNERS="$(VIEW_CORNERS)" OPEN_TCL=$(firstword $(4)) ODB_IN=$(2)/9_final.odb \
	SPEF_IN=$(2)/9_final.spef SDC_IN=flow/sdc/$(1)_$(6).sdc SIGNOFF_MODE=$(6) \
	SDC_OUT=$(VIEWS)/$(1)/$(1)_$(6).sdc FIGURES_OUT=$(VIEWS_CHECK)/$(1)/$(6).figures \
	REPORTS=$(VIEWS_CHECK)/$(1) \
	$(OPENROAD_RUN) -log $(VIEWS_CHECK)/$(1)/sdc_$(6).log flow/views/sdc.tcl > /dev/null
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,qfm_port,$(PORT),$(PORT_ENV),\
	flow/common/open.tcl flow/common/kit.tcl,,$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,qfm_top,$(TOP),$(TOP_ENV),\
	flow/top/open.tcl flow/common/kit.tcl,$(TOP_VIEWS),$(mode))))

# Views of a level
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _logical.v .spef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# Read-back
# Each check leaves its log and a verdict. A failed check keeps both, and
# make views fails at the end on any FAIL, so that one run reads every view
# back. A check that crashes or cannot start fails too.
define read_back
	@mkdir -p $(@D)
	@if ( $(1) ) > $@.log 2>&1; then echo "PASS  $(2)" > $@; else echo "FAIL  $(2), see $@.log" > $@; fi
	@grep -E '^(FAIL|INFO)  ' $@.log | head -n 12 || true
	@cat $@
endef

# Pins and netlists of a level
# $(1) design, $(2) blocks whose GDS is merged in
define layout_checks
$(VIEWS_STAMPS)/$(1)_pins.sha: $(VIEWS)/$(1)/$(1)_logical.v $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).gds \
		$(foreach block,$(2),$(VIEWS)/$(block)/$(block).gds) flow/views/check_pins.py FORCE
	$$(call stamp)

$(VIEWS_CHECK)/$(1)/pins.verdict: $(VIEWS_STAMPS)/$(1)_pins.sha
	$$(call read_back,$(PYTHON_EXE) flow/views/check_pins.py $(1) $(VIEWS)/$(1)/$(1)_logical.v \
	$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).gds $(LAYER_MAP) \
	$(foreach block,$(2),--block $(block) $(VIEWS)/$(block)/$(block).gds),$(1) pins)

$(VIEWS_STAMPS)/$(1)_netlists.sha: $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_logical.v $(VIEW_LEFS) \
		$(foreach block,$(2),$(VIEWS)/$(block)/$(block).lef) flow/views/check_netlists.py FORCE
	$$(call stamp)

$(VIEWS_CHECK)/$(1)/netlists.verdict: $(VIEWS_STAMPS)/$(1)_netlists.sha
	$$(call read_back,$(PYTHON_EXE) flow/views/check_netlists.py $(1) $(VIEWS)/$(1)/$(1).v \
	$(VIEWS)/$(1)/$(1)_logical.v $(VIEW_LEFS) $(foreach block,$(2),$(VIEWS)/$(block)/$(block).lef),$(1) netlists)
endef

$(eval $(call layout_checks,qfm_port,))
$(eval $(call layout_checks,qfm_top,qfm_port))

# SDC of a level read back in a mode
# $(1) design, $(2) its blocks' Liberty views at SS, $(3) mode
define sdc_check
$(VIEWS_STAMPS)/$(1)_sdc_$(3).sha: $(VIEWS)/$(1)/$(1)_$(3).sdc $(VIEWS_CHECK)/$(1)/$(3).figures \
		$(VIEWS)/$(1)/$(1)_logical.v $(VIEWS)/$(1)/$(1).spef \
		$(foreach corner,$(VIEW_CORNERS),$(subst _SS.lib,_$(corner).lib,$(2))) \
		flow/common/kit.tcl flow/views/check_sdc.tcl flow/views/figures.tcl FORCE
	$$(call stamp,$(VIEW_CORNERS))

$(VIEWS_CHECK)/$(1)/sdc_$(3).verdict: $(VIEWS_STAMPS)/$(1)_sdc_$(3).sha
	$$(call read_back,DESIGN=$(1) CORNERS="$(VIEW_CORNERS)" EXTRA_LIBS="$(2)" \
	NETLIST=$(VIEWS)/$(1)/$(1)_logical.v SPEF=$(VIEWS)/$(1)/$(1).spef SDC=$(VIEWS)/$(1)/$(1)_$(3).sdc \
	FIGURES=$(VIEWS_CHECK)/$(1)/$(3).figures $(VIEWS_STA) flow/views/check_sdc.tcl,$(1) SDC $(3))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_check,qfm_port,,$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_check,qfm_top,$(VIEWS)/qfm_port/qfm_port_SS.lib,$(mode))))

# SPEF and Liberty of a level read back at a corner
# $(1) design, $(2) its blocks' Liberty views at the corner, $(3) test
# controls left free, $(4) where test_mode is left free, $(5) corner, $(6)
# raw reset inputs, measured without the clock latency
define liberty_check
$(VIEWS_STAMPS)/$(1)_liberty_$(5).sha: $(VIEWS)/$(1)/$(1)_$(5).lib $(VIEWS)/$(1)/$(1)_logical.v \
		$(VIEWS)/$(1)/$(1).spef $(VIEWS)/$(1)/$(1)_func.sdc $(2) flow/common/kit.tcl flow/views/arcs.tcl \
		flow/views/layout_arcs.tcl flow/views/check_liberty.tcl FORCE
	$$(call stamp,$(3) $(4) $(6) $(VIEW_TOLERANCE))

$(VIEWS_CHECK)/$(1)/liberty_$(5).verdict: $(VIEWS_STAMPS)/$(1)_liberty_$(5).sha
	$$(call read_back,DESIGN=$(1) CORNER=$(5) EXTRA_LIBS="$(2)" \
	NETLIST=$(VIEWS)/$(1)/$(1)_logical.v SPEF=$(VIEWS)/$(1)/$(1).spef SDC=$(VIEWS)/$(1)/$(1)_func.sdc \
	VIEW=$(VIEWS)/$(1)/$(1)_$(5).lib TEST_FREE="$(3)" TEST_MODE_FREE_AT="$(4)" RAW_RESETS="$(6)" \
	ARCS_OUT=$(VIEWS_CHECK)/$(1)/arcs_$(5).tsv $(VIEWS_STA) flow/views/layout_arcs.tcl && \
	DESIGN=$(1) CORNER=$(5) TOLERANCE=$(VIEW_TOLERANCE) VIEW=$(VIEWS)/$(1)/$(1)_$(5).lib \
	NETLIST=$(VIEWS)/$(1)/$(1)_logical.v LAYOUT_ARCS=$(VIEWS_CHECK)/$(1)/arcs_$(5).tsv \
	$(VIEWS_STA) flow/views/check_liberty.tcl,$(1) SPEF and Liberty at $(5))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check,qfm_port,,\
	$(PORT_VIEW_TEST_FREE),$(PORT_VIEW_TEST_MODE_FREE_AT),$(corner),$(PORT_RAW_RESETS))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check,qfm_top,$(VIEWS)/qfm_port/qfm_port_$(corner).lib,,,$(corner),)))

view_verdicts = $(addprefix $(VIEWS_CHECK)/$(1)/,pins.verdict netlists.verdict \
	$(foreach mode,$(VIEW_MODES),sdc_$(mode).verdict) \
	$(foreach corner,$(VIEW_CORNERS),liberty_$(corner).verdict))

# Targets
# The top's heavy sessions run one at a time, so views is best run without -j.
VIEW_VERDICTS := $(call view_verdicts,qfm_port) $(call view_verdicts,qfm_top)

views-port: $(call view_files,qfm_port) $(call view_verdicts,qfm_port)
views-top: $(call view_files,qfm_top) $(call view_verdicts,qfm_top)

views: views-port views-top
	@cat $(VIEW_VERDICTS)
	@echo "views: $$(grep -c '^PASS' $(VIEW_VERDICTS) | awk -F: '{n += $$2} END {print n}') passed," \
	"$$(grep -c '^FAIL' $(VIEW_VERDICTS) | awk -F: '{n += $$2} END {print n}') failed"
	@! grep -q '^FAIL' $(VIEW_VERDICTS)

# Faults
# Each read-back check runs once on a damaged copy of one partition view and
# must fail on that fault's own item. The copies are made by
# flow/views/faults.py in $(VIEWS_CHECK)/faults.
VIEW_FAULTS := $(VIEWS_CHECK)/faults
PORT_VIEWS := $(VIEWS)/qfm_port
PORT_VIEW_ARCS = DESIGN=qfm_port CORNER=SS EXTRA_LIBS= TEST_FREE="$(PORT_VIEW_TEST_FREE)" \
	TEST_MODE_FREE_AT="$(PORT_VIEW_TEST_MODE_FREE_AT)" RAW_RESETS="$(PORT_RAW_RESETS)" \
	NETLIST=$(PORT_VIEWS)/qfm_port_logical.v SDC=$(PORT_VIEWS)/qfm_port_func.sdc VIEW=$(PORT_VIEWS)/qfm_port_SS.lib

define expect_view_failure
	@if $(1) > $(2) 2>&1; then echo "$@: the check passed on the bad input, see $(2)"; exit 1; fi
	@grep -E '$(3)' $(2) || { echo "$@: the check failed, but not on the fault, see $(2)"; exit 1; }
endef

VIEW_FAULT_TARGETS := views-fault-lef views-fault-gds views-fault-netlist views-fault-sdc \
	views-fault-spef views-fault-liberty
.PHONY: $(VIEW_FAULT_TARGETS)

views-faults: $(VIEW_FAULT_TARGETS)

# A LEF without the pin rec_pop
views-fault-lef: $(call view_files,qfm_port)
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py drop-lef-pin $(PORT_VIEWS)/qfm_port.lef $(VIEW_FAULTS)/qfm_port.lef rec_pop
	$(call expect_view_failure,$(PYTHON_EXE) flow/views/check_pins.py qfm_port $(PORT_VIEWS)/qfm_port_logical.v \
	$(VIEW_FAULTS)/qfm_port.lef $(PORT_VIEWS)/qfm_port.gds $(LAYER_MAP),$(VIEW_FAULTS)/lef.log,^FAIL  lef/ports .*rec_pop)

# A GDS with the label rec_pop on M3, where the LEF gives M4
views-fault-gds: $(call view_files,qfm_port)
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py move-label $(PORT_VIEWS)/qfm_port.gds $(VIEW_FAULTS)/qfm_port.gds rec_pop 30 2
	$(call expect_view_failure,$(PYTHON_EXE) flow/views/check_pins.py qfm_port $(PORT_VIEWS)/qfm_port_logical.v \
	$(PORT_VIEWS)/qfm_port.lef $(VIEW_FAULTS)/qfm_port.gds $(LAYER_MAP),$(VIEW_FAULTS)/gds.log,^FAIL  gds/rec_pop )

# A logical netlist with one fill cell
views-fault-netlist: $(call view_files,qfm_port)
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py add-filler $(PORT_VIEWS)/qfm_port_logical.v $(VIEW_FAULTS)/qfm_port_logical.v \
	FILLER_ASAP7_75t_R
	$(call expect_view_failure,$(PYTHON_EXE) flow/views/check_netlists.py qfm_port $(PORT_VIEWS)/qfm_port.v \
	$(VIEW_FAULTS)/qfm_port_logical.v $(VIEW_LEFS),$(VIEW_FAULTS)/netlist.log,^FAIL  logical/physical )

# An SDC without the late input delay of rec_pop
views-fault-sdc: $(call view_files,qfm_port) $(VIEWS_CHECK)/qfm_port/func.figures
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py drop-sdc-line $(PORT_VIEWS)/qfm_port_func.sdc $(VIEW_FAULTS)/qfm_port_func.sdc \
	'set_input_delay .* -max .*rec_pop'
	$(call expect_view_failure,DESIGN=qfm_port CORNERS="$(VIEW_CORNERS)" EXTRA_LIBS= \
	NETLIST=$(PORT_VIEWS)/qfm_port_logical.v SPEF=$(PORT_VIEWS)/qfm_port.spef SDC=$(VIEW_FAULTS)/qfm_port_func.sdc \
	FIGURES=$(VIEWS_CHECK)/qfm_port/func.figures $(VIEWS_STA) flow/views/check_sdc.tcl,$(VIEW_FAULTS)/sdc.log,^FAIL  port_max rec_pop )

# A SPEF without the wire of rec_pop
views-fault-spef: $(call view_files,qfm_port)
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py drop-spef-net $(PORT_VIEWS)/qfm_port.spef $(VIEW_FAULTS)/qfm_port.spef rec_pop
	$(call expect_view_failure,$(PORT_VIEW_ARCS) SPEF=$(VIEW_FAULTS)/qfm_port.spef ARCS_OUT=$(VIEW_FAULTS)/arcs_SS.tsv \
	$(VIEWS_STA) flow/views/layout_arcs.tcl,$(VIEW_FAULTS)/spef.log,^FAIL  spef/SS .*rec_pop)

# A Liberty view with the setup of rec_pop 50 ps late, against the layout
# arcs of the SS read-back
views-fault-liberty: $(call view_files,qfm_port) $(VIEWS_CHECK)/qfm_port/liberty_SS.verdict
	@mkdir -p $(VIEW_FAULTS)
	$(PYTHON_EXE) flow/views/faults.py move-arc $(PORT_VIEWS)/qfm_port_SS.lib $(VIEW_FAULTS)/qfm_port_SS.lib \
	rec_pop setup_rising 50
	$(call expect_view_failure,DESIGN=qfm_port CORNER=SS TOLERANCE=$(VIEW_TOLERANCE) VIEW=$(VIEW_FAULTS)/qfm_port_SS.lib \
	NETLIST=$(PORT_VIEWS)/qfm_port_logical.v LAYOUT_ARCS=$(VIEWS_CHECK)/qfm_port/arcs_SS.tsv \
	$(VIEWS_STA) flow/views/check_liberty.tcl,$(VIEW_FAULTS)/liberty.log,^FAIL  setup/SS/rec_pop/rise/core_clk )

clean-views:
	rm -rf $(VIEWS)
