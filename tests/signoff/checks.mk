# Own sign-off checks and their faults

STA ?= sta
CHECKS := build/checks
PORT_RUN ?= build/signoff/qfm_port
TOP_RUN ?= build/signoff/qfm_top
PORT_FLOORPLAN_ODB ?= $(PORT)/2_floorplan.odb
STA_RUN = $(STA) -no_init -no_splash -exit
OWN_ENV = CHECKS_DIR=$(CHECKS) THREADS=$(THREADS) PORT_RUN=$(PORT_RUN) TOP_RUN=$(TOP_RUN)

.PHONY: signoff-own signoff-flat signoff-clocks signoff-hold signoff-cells \
	faults-signoff fault-flat-timing fault-stitch fault-clock-tree fault-hold-buffers fault-cells

# Checks
# Each reads the sign-off run folders of both levels and logs to build/checks.
signoff-own: signoff-flat signoff-clocks signoff-hold signoff-cells

signoff-flat:
	@mkdir -p $(CHECKS)
	$(OWN_ENV) $(STA_RUN) tests/signoff/flat_timing.tcl | tee $(CHECKS)/flat_timing.log

signoff-clocks:
	@mkdir -p $(CHECKS)
	$(OWN_ENV) $(STA_RUN) tests/signoff/clock_tree.tcl | tee $(CHECKS)/clock_tree.log

signoff-hold:
	@mkdir -p $(CHECKS)
	$(OWN_ENV) PORT_ODB=$(PORT_RUN)/layout/final.odb PORT_SPEF=$(PORT_RUN)/parasitics/FF.spef \
	TOP_ODB=$(TOP_RUN)/layout/final.odb TOP_SPEF=$(TOP_RUN)/parasitics/FF.spef \
	$(OPENROAD) -no_init -no_splash -exit tests/signoff/hold_buffers.tcl | tee $(CHECKS)/hold_buffers.log

signoff-cells:
	@mkdir -p $(CHECKS)
	$(OWN_ENV) PORT_ODB=$(PORT_RUN)/layout/final.odb TOP_ODB=$(TOP_RUN)/layout/final.odb \
	PORT_FLOORPLAN_ODB=$(PORT_FLOORPLAN_ODB) \
	$(OPENROAD) -no_init -no_splash -exit tests/signoff/cells.tcl | tee $(CHECKS)/cells.log

# Faults
# Each target builds a bad copy of a level from the sign-off run, runs the
# check on it and passes only when the check fails, on the fault's own item.
FAULTS := $(CHECKS)/faults
FAULT_REGISTER := u_rec_fifo.pop$$_DFF_P_
FAULT_TOP_ODB ?= $(TOP_RUN)/layout/final.odb

define expect_failure
	@if $(1) > $(2) 2>&1; then echo "$@: the check passed on the bad input, see $(2)"; exit 1; fi
	@grep -E '$(3)' $(2) || { echo "$@: the check failed, but not on the fault, see $(2)"; exit 1; }
endef

faults-signoff: fault-flat-timing fault-stitch fault-clock-tree fault-hold-buffers fault-cells

fault-flat-timing:
	@mkdir -p $(FAULTS)
	SOURCE_RUN=$(PORT_RUN) FAULT_RUN=$(FAULTS)/slow_path FAULT_PIN='$(FAULT_REGISTER)/D' \
	$(OPENROAD) -no_init -no_splash -exit tests/faults/slow_path.tcl > $(FAULTS)/slow_path.log
	$(call expect_failure,$(OWN_ENV) PORT_RUN=$(FAULTS)/slow_path SESSION=fault MODE=func CORNER=SS \
	$(STA_RUN) tests/signoff/flat_timing.tcl,$(FAULTS)/flat_timing.log,^FAIL  setup/func/SS .*u_rec_fifo.pop)

# The partition's parasitics without one net on a port: joining them to the
# top's must stop on that pin.
fault-stitch:
	@mkdir -p $(FAULTS)
	python3 tests/faults/drop_port_net.py $(PORT_RUN)/parasitics/SS.spef $(FAULTS)/dropped_port_net.spef
	$(call expect_failure,python3 tests/signoff/stitch_spef.py $(TOP_RUN)/parasitics/SS.spef \
	$(FAULTS)/dropped_port_net.spef $(FAULTS)/stitched_top.spef $(FAULTS)/stitched_port.spef \
	u_port0 u_port1 u_port2 u_port3,$(FAULTS)/stitch.log,has no net on this port)

fault-clock-tree:
	@mkdir -p $(FAULTS)
	SOURCE_RUN=$(PORT_RUN) FAULT_RUN=$(FAULTS)/late_branch FAULT_PIN='$(FAULT_REGISTER)/CLK' \
	$(OPENROAD) -no_init -no_splash -exit tests/faults/late_branch.tcl > $(FAULTS)/late_branch.log
	$(call expect_failure,$(OWN_ENV) PORT_RUN=$(FAULTS)/late_branch SESSION=fault SCOPE=qfm_port MODE=func CORNER=SS \
	$(STA_RUN) tests/signoff/clock_tree.tcl,$(FAULTS)/clock_tree.log,^FAIL  skew/func/SS/core_clk .*u_rec_fifo.pop)

fault-hold-buffers:
	@mkdir -p $(FAULTS)
	SOURCE_ODB=$(FAULT_TOP_ODB) FAULT_ODB=$(FAULTS)/sram_hold.odb ABSTRACT_LIB=$(ABSTRACT)/qfm_port_FF.lib \
	$(OPENROAD) -no_init -no_splash -exit tests/faults/sram_hold.tcl > $(FAULTS)/sram_hold.log
	$(call expect_failure,$(OWN_ENV) ODB=$(FAULTS)/sram_hold.odb SESSION=fault SCOPE=qfm_top MODE=func CORNER=FF \
	$(OPENROAD) -no_init -no_splash -exit tests/signoff/hold_buffers.tcl,$(FAULTS)/hold_buffers.log,^FAIL  area/qfm_top/func .*macro [0-9.]+ um2 .[1-9])

fault-cells:
	@mkdir -p $(FAULTS)
	SOURCE_ODB=$(PORT_RUN)/layout/final.odb FAULT_ODB=$(FAULTS)/slvt_swap.odb \
	$(OPENROAD) -no_init -no_splash -exit tests/faults/slvt_swap.tcl > $(FAULTS)/slvt_swap.log
	$(call expect_failure,$(OWN_ENV) PORT_ODB=$(FAULTS)/slvt_swap.odb TOP_ODB=$(FAULT_TOP_ODB) \
	PORT_FLOORPLAN_ODB=$(PORT_FLOORPLAN_ODB) $(OPENROAD) -no_init -no_splash -exit tests/signoff/cells.tcl,$(FAULTS)/cells.log,^FAIL  slvt/qfm_port )
