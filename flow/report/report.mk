# Integration report: figures and pictures of the final layout for the integration notes

REPORT := build/report
STA ?= sta
REPORT_LOGS := $(REPORT)/logs
REPORT_TABLES := $(REPORT)/tables

# The run that made the layout. Every table names it, so it has no default.
REPORT_RUN ?=
REPORT_TOP_DEF ?= $(TOP)/9_final.def
REPORT_PORT_LEF ?= $(ABSTRACT)/qfm_port.lef
REPORT_CHECKS ?= build/checks
REPORT_PORT_RUN ?= build/signoff/qfm_port
REPORT_TOP_RUN ?= build/signoff/qfm_top
REPORT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
REPORT_TABLE_NAMES := pins clock_pins supply insertion budget_reference partition_pins chains power ir layers \
	hold_buffers
REPORT_TABLE_FILES := $(foreach name,$(REPORT_TABLE_NAMES),$(REPORT_TABLES)/$(name).inc)
REPORT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(TOP_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef $(abspath $(REPORT_PORT_LEF))

.PHONY: integration-report integration-tables image-cells-top image-clock-top integration-report-faults

integration-report: $(REPORT_TABLE_FILES) $(REPORT)/cells.png $(REPORT)/clock_tree.png

# The notes include the tables from doc/integration.
integration-tables: $(REPORT_TABLE_FILES)
	cp $^ doc/integration/

image-cells-top: $(REPORT)/cells.png
image-clock-top: $(REPORT)/clock_tree.png

# Run name and inputs
$(REPORT)/run.sha: $(REPORT_TOP_RUN)/report.json $(REPORT_PORT_RUN)/report.json $(REPORT_TOP_DEF) \
		$(REPORT_CHECKS)/hold_buffers.log FORCE
	$(if $(REPORT_RUN),,$(error REPORT_RUN must name the run that made the layout))
	@mkdir -p $(REPORT_LOGS) $(REPORT_TABLES)
	$(call stamp,$(REPORT_RUN))

# Scan chains of the final netlists
$(REPORT)/chains.tsv $(REPORT)/chain_flops.tsv &: $(REPORT)/run.sha flow/report/chains.py tests/sim/scan_chains.py
	$(PYTHON_EXE) flow/report/chains.py --run $(REPORT_RUN) --summary $(REPORT)/chains.tsv \
	--flops $(REPORT)/chain_flops.tsv $(REPORT_TOP_RUN)/layout/final.v $(REPORT_PORT_RUN)/layout/final.v

# Clock insertion, one session a mode and corner
# Each session reads both netlists flat with their joined parasitics, as
# flat timing does. The func session at SS also finds each chain's domain.
$(REPORT)/clocks_%.rpt: $(REPORT)/run.sha $(REPORT)/chain_flops.tsv flow/report/clock_insertion.tcl \
		tests/signoff/common.tcl tests/signoff/stitch_spef.py $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	CHECKS_DIR=$(REPORT)/work SESSION=$* PORT_RUN=$(REPORT_PORT_RUN) TOP_RUN=$(REPORT_TOP_RUN) \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) RUN_NAME=$(REPORT_RUN) REPORT_FILE=$@ \
	$(if $(filter func_SS,$*),CHAINS=$(REPORT)/chain_flops.tsv) \
	$(STA) -no_init -no_splash -exit -threads 1 flow/report/clock_insertion.tcl > $(REPORT_LOGS)/clocks_$*.log

# Pins, supply pins and the clock tree walk of the final DEF
$(REPORT)/pins.rpt $(REPORT)/supply.rpt $(REPORT)/clock_tree.rpt $(REPORT)/clock_tree.tsv &: $(REPORT)/run.sha \
		flow/report/layout.tcl $(REPORT_PORT_LEF)
	CHECKS_DIR=$(REPORT)/work RUN_NAME=$(REPORT_RUN) REPORT_DIR=$(REPORT) DEF=$(REPORT_TOP_DEF) \
	PORT_LEF=$(REPORT_PORT_LEF) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/report/layout.tcl \
	> $(REPORT_LOGS)/layout.log

# Tables
$(filter-out %/hold_buffers.inc,$(REPORT_TABLE_FILES)) &: $(REPORT)/run.sha $(REPORT)/pins.rpt \
		$(REPORT)/supply.rpt $(REPORT)/chains.tsv $(foreach session,$(REPORT_SESSIONS),$(REPORT)/clocks_$(session).rpt) \
		flow/report/tables.py signoff/qfm_top.limits.toml
	$(PYTHON_EXE) flow/report/tables.py --run $(REPORT_RUN) --reports $(REPORT) --top-run $(REPORT_TOP_RUN) \
	--port-run $(REPORT_PORT_RUN) --limits signoff/qfm_top.limits.toml --out $(REPORT_TABLES)

$(REPORT_TABLES)/hold_buffers.inc: $(REPORT)/run.sha $(REPORT_CHECKS)/hold_buffers.log flow/report/hold_table.py
	$(PYTHON_EXE) flow/report/hold_table.py --run $(REPORT_RUN) $(REPORT_CHECKS)/hold_buffers.log $@

# Pictures
$(REPORT)/cells.png: $(REPORT)/run.sha flow/common/image.py
	$(PYTHON_EXE) flow/common/image.py --cells $(REPORT_TOP_DEF) $@ $(REPORT_LEFS) 2> $(REPORT_LOGS)/cells_image.log

$(REPORT)/clock_tree.png: $(REPORT)/clock_tree.tsv flow/report/clock_tree_image.py
	$(PYTHON_EXE) flow/report/clock_tree_image.py $< $@ > $(REPORT_LOGS)/clock_tree_image.log

# Bad inputs
# Each report script must stop on an input that it cannot read whole. The
# target passes only when every one of them fails with its own message.
REPORT_FAULTS := $(REPORT)/faults
REPORT_MISSING := ^FAIL  inputs .*empty_run/\S+ is missing

define report_fault
	@if $(1) > $(2) 2>&1; then echo "$@: the script passed on the bad input, see $(2)"; exit 1; fi
	@grep -q -E '$(3)' $(2) || { echo "$@: the script failed, but not on the fault, see $(2)"; exit 1; }
	@echo "$@: $(notdir $(2:.log=)) failed on its bad input, as it must"
endef

integration-report-faults:
	@mkdir -p $(REPORT_FAULTS)/empty_run $(REPORT_FAULTS)/reports
	head -n 6 $(REPORT_CHECKS)/hold_buffers.log > $(REPORT_FAULTS)/hold_cut.log
	$(call report_fault,$(PYTHON_EXE) flow/report/hold_table.py --run fault $(REPORT_FAULTS)/hold_cut.log \
	$(REPORT_FAULTS)/hold.inc,$(REPORT_FAULTS)/hold_table_cut.log,lacks area/qfm_top/func)
	sed -E '0,/boundary [0-9]+\.[0-9]/s/boundary ([0-9]+)\.([0-9])/boundary \1,\2/' $(REPORT_CHECKS)/hold_buffers.log \
	> $(REPORT_FAULTS)/hold_garbled.log
	$(call report_fault,$(PYTHON_EXE) flow/report/hold_table.py --run fault $(REPORT_FAULTS)/hold_garbled.log \
	$(REPORT_FAULTS)/hold.inc,$(REPORT_FAULTS)/hold_table_garbled.log,is not a line of the hold-buffer check)
	cp $(REPORT)/supply.rpt $(REPORT)/chains.tsv $(REPORT)/clocks_*.rpt $(REPORT_FAULTS)/reports/
	grep -v '^pin tod ' $(REPORT)/pins.rpt > $(REPORT_FAULTS)/reports/pins.rpt
	$(call report_fault,$(PYTHON_EXE) flow/report/tables.py --run fault --reports $(REPORT_FAULTS)/reports \
	--top-run $(REPORT_TOP_RUN) --port-run $(REPORT_PORT_RUN) --limits signoff/qfm_top.limits.toml \
	--out $(REPORT_FAULTS)/tables,$(REPORT_FAULTS)/tables.log,no pin of ..tod)
	$(call report_fault,$(PYTHON_EXE) flow/report/chains.py --run fault --summary $(REPORT_FAULTS)/chains.tsv \
	--flops $(REPORT_FAULTS)/chain_flops.tsv $(REPORT_TOP_RUN)/layout/final.v,$(REPORT_FAULTS)/chains.log,^chains: .*drivers)
	$(call report_fault,env CHECKS_DIR=$(REPORT_FAULTS)/work PORT_RUN=$(REPORT_FAULTS)/empty_run \
	TOP_RUN=$(REPORT_TOP_RUN) MODE=func CORNER=SS RUN_NAME=fault REPORT_FILE=$(REPORT_FAULTS)/clocks.rpt \
	$(STA) -no_init -no_splash -exit -threads 1 flow/report/clock_insertion.tcl,$(REPORT_FAULTS)/clock_insertion.log,$(REPORT_MISSING))
	$(call report_fault,env CHECKS_DIR=$(REPORT_FAULTS)/work RUN_NAME=fault REPORT_DIR=$(REPORT_FAULTS)/layout \
	DEF=$(REPORT_FAULTS)/empty_run/final.def PORT_LEF=$(REPORT_PORT_LEF) $(OPENROAD) -no_init -no_splash -exit \
	-threads 1 flow/report/layout.tcl,$(REPORT_FAULTS)/layout.log,$(REPORT_MISSING))
	grep -v '^node register ' $(REPORT)/clock_tree.tsv > $(REPORT_FAULTS)/clock_tree.tsv
	$(call report_fault,$(PYTHON_EXE) flow/report/clock_tree_image.py $(REPORT_FAULTS)/clock_tree.tsv \
	$(REPORT_FAULTS)/clock_tree.png,$(REPORT_FAULTS)/clock_tree_image.log,holds no die. register or buffer)
