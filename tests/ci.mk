# Landing checks
#
# Each step runs in its own make call with its log in build/ci, and the
# closing line counts the steps that passed and failed.

CI_OUT := build/ci
CI_STEPS := ci-signoff-plan ci-function-top ci-function-port ci-monitors ci-macro-pins ci-port-flow ci-port-stage-checks \
	ci-port-targets ci-faults ci-port-early ci-top-early

PORT_STAGE_LOGS := $(foreach stage,1_synth 2_floorplan 3_pdn 4_scan 5_place,$(PORT)/logs/$(stage).log)
STAGE_CHECK = LEVEL=port DESIGN=qfm_port THREADS=$(THREADS) REPORTS=build/checks/stage \
	$(OPENROAD_RUN) flow/common/checks.tcl
TARGET_CHECK = LEVEL=port DESIGN=qfm_port THREADS=$(THREADS) REPORTS=build/checks/targets \
	SDC=$(PORT_FUNC_SDC) $(OPENROAD_RUN) tests/check_targets.tcl

.PHONY: ci $(CI_STEPS)

# The bench on the RTL with monitors on rules inside the design
ci-monitors:
	$(MAKE) --no-print-directory sim-monitors

# make signoff's plan from an empty build folder, and the same plan failing
# once the partition's final SPEF has no rule
ci-signoff-plan:
	tests/signoff_plan.sh
	! tests/signoff_plan.sh '/^$$(PORT)\/9_final.spef:/d'

# Our SRAM models against the kit's LEF, and against a model one pin short
ci-macro-pins:
	python3 tests/check_macro_pins.py
	tests/faults/narrow_sram_pin.sh
	! python3 tests/check_macro_pins.py build/checks/faults/fakeram_256x128.v

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        echo "PASS  $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$step ($$(( $$(date +%s) - start )) s), last lines of $(CI_OUT)/$$step.log:"; \
	        tail -n 25 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench, design rules and mutants on the RTL
ci-function-top:
	$(SIGNOFF) run signoff/qfm_top.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci-top

ci-function-port:
	$(SIGNOFF) run signoff/qfm_port.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci-port

# Partition through global placement
ci-port-flow:
	$(MAKE) --no-print-directory port

ci-port-stage-checks: ci-port-flow
	flow/common/check_log.sh $(PORT_STAGE_LOGS)
	ODB_IN=$(PORT)/5_place.odb SDC=$(PORT_FUNC_SDC) $(STAGE_CHECK)
	ODB_IN=$(PORT)/5_place.odb SDC=$(PORT_SHIFT_SDC) $(STAGE_CHECK)

ci-port-targets: ci-port-flow
	ODB_IN=$(PORT)/5_place.odb $(TARGET_CHECK)

# Each check above fails on a bad input
ci-faults: ci-port-flow
	tests/faults/bad_sdc.sh
	! ODB_IN=$(PORT)/5_place.odb SDC=build/checks/faults/unconstrained.sdc $(STAGE_CHECK)
	$(OPENROAD_RUN) -log build/checks/faults/unmatched.log tests/faults/read_sdc.tcl > /dev/null || true
	! flow/common/check_log.sh build/checks/faults/unmatched.log
	ODB_IN=$(PORT)/5_place.odb ODB_OUT=build/checks/faults/moved_pin.odb $(OPENROAD_RUN) tests/faults/move_pin.tcl
	! ODB_IN=build/checks/faults/moved_pin.odb $(TARGET_CHECK)

# Constraints of every level, before routing
ci-port-early: ci-port-flow
	$(MAKE) --no-print-directory early-port

# The top's constraints are judged on its synthesized netlist, with views of
# the placed partition, because CI routes nothing.
ci-top-early: ci-port-flow
	$(MAKE) --no-print-directory abstract-port synth-top PORT_ABSTRACT_SOURCE=$(PORT)/5_place.odb PORT_ABSTRACT_SPEF=
	$(SIGNOFF) run signoff/qfm_top.toml -j $(THREADS) --early $(TOP)/1_synth.v --out build/signoff/qfm_top.early
