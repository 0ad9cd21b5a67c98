# Murphi models of the clock crossings and the flow-table pipeline

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := crossing_fifo crossing_registers pipeline_data pipeline_arbiter

.PHONY: all model clean
.SECONDARY:
all model: $(MODELS:%=$(BUILD)/%.pass) broken

$(BUILD):
	mkdir -p $@

# each model runs in two configurations, picked by a constant
$(BUILD)/crossing_fifo.m: murphi/crossing.m | $(BUILD)
	sed 's/^  CHECK_REGISTERS: true;/  CHECK_REGISTERS: false;/' $< > $@
	grep -q '^  CHECK_REGISTERS: false;' $@

$(BUILD)/crossing_registers.m: murphi/crossing.m | $(BUILD)
	sed 's/^  CHECK_FIFO: true;/  CHECK_FIFO: false;/' $< > $@
	grep -q '^  CHECK_FIFO: false;' $@

$(BUILD)/pipeline_data.m: murphi/pipeline.m | $(BUILD)
	cp $< $@
	grep -q '^  ANY_GRANT: true;' $@

$(BUILD)/pipeline_arbiter.m: murphi/pipeline.m | $(BUILD)
	sed 's/^  ANY_GRANT: true;/  ANY_GRANT: false;/' $< > $@
	grep -q '^  ANY_GRANT: false;' $@

# Rules of the RTL that surviving mutants take away, each taken out of the model on its own. The
# model passes without each of them, so under the minimum reset lengths it does not need them.
RULES := crossing_fifo_early_ready crossing_fifo_late_rx_reset crossing_registers_early_cfg \
	crossing_registers_kept_level

.PHONY: rules
rules: $(RULES:%=$(BUILD)/%.pass)

$(BUILD)/crossing_fifo_early_ready.m: $(BUILD)/crossing_fifo.m
	sed 's/^  WRITE_WAITS_IN_CLEAR: true;/  WRITE_WAITS_IN_CLEAR: false;/' $< > $@
	grep -q '^  WRITE_WAITS_IN_CLEAR: false;' $@

$(BUILD)/crossing_fifo_late_rx_reset.m: $(BUILD)/crossing_fifo.m
	sed 's/^  RX_RESET_AT_ONCE: true;/  RX_RESET_AT_ONCE: false;/' $< > $@
	grep -q '^  RX_RESET_AT_ONCE: false;' $@

$(BUILD)/crossing_registers_early_cfg.m: $(BUILD)/crossing_registers.m
	sed 's/^  CFG_RESET_STAGES: 2;/  CFG_RESET_STAGES: 1;/' $< > $@
	grep -q '^  CFG_RESET_STAGES: 1;' $@

# not a rule of the RTL: the bridge variant with the kept level, which must pass as well
$(BUILD)/crossing_registers_kept_level.m: $(BUILD)/crossing_registers.m
	sed 's/^  KEEP_LEVEL_IN_CORE_RESET: false;/  KEEP_LEVEL_IN_CORE_RESET: true;/' $< > $@
	grep -q '^  KEEP_LEVEL_IN_CORE_RESET: true;' $@

# Copies with one register rule broken, each of which must fail on the check named beside it.
# Their verifiers go on past the first error, since a broken rule can trip another check first.
BROKEN := crossing_registers_old_bridge crossing_registers_ack_kept crossing_registers_keep_all \
	crossing_registers_early_take

.PHONY: broken
broken: $(BROKEN:%=$(BUILD)/%.fail)

$(BROKEN:%=$(BUILD)/%.c): RUMUR_FLAGS += --max-errors 100 --counterexample-trace off

$(BUILD)/crossing_registers_old_bridge.m: $(BUILD)/crossing_registers.m
	sed 's/^  BRIDGE_SEES_CORE_RESET: true;/  BRIDGE_SEES_CORE_RESET: false;/' $< > $@
	grep -q '^  BRIDGE_SEES_CORE_RESET: false;' $@
FAILS_ON_crossing_registers_old_bridge := reg_ack low in a reset

$(BUILD)/crossing_registers_ack_kept.m: $(BUILD)/crossing_registers.m
	sed 's/^  CORE_RESET_CLEARS_ACK: true;/  CORE_RESET_CLEARS_ACK: false;/' $< > $@
	grep -q '^  CORE_RESET_CLEARS_ACK: false;' $@
FAILS_ON_crossing_registers_ack_kept := request acknowledged without an access after the core reset

$(BUILD)/crossing_registers_keep_all.m: $(BUILD)/crossing_registers.m
	sed -e 's/^  KEEP_ONLY_HELD: true;/  KEEP_ONLY_HELD: false;/' \
	    -e 's/^  KEEP_LEVEL_IN_CORE_RESET: false;/  KEEP_LEVEL_IN_CORE_RESET: true;/' $< > $@
	grep -q '^  KEEP_ONLY_HELD: false;' $@
	grep -q '^  KEEP_LEVEL_IN_CORE_RESET: true;' $@
FAILS_ON_crossing_registers_keep_all := access repeated after its reg_ack

$(BUILD)/crossing_registers_early_take.m: $(BUILD)/crossing_registers.m
	sed 's/^  TAKE_AFTER_ACK_LOW: true;/  TAKE_AFTER_ACK_LOW: false;/' $< > $@
	grep -q '^  TAKE_AFTER_ACK_LOW: false;' $@
FAILS_ON_crossing_registers_early_take := false acknowledgment

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? != 124 || { echo "$*: timed out"; exit 1; }
	grep -q '$(FAILS_ON_$*)' $(BUILD)/$*.log || { grep -i 'failed\|found' $(BUILD)/$*.log | sort | uniq -c; echo "$*: no failure of \"$(FAILS_ON_$*)\""; exit 1; }
	@echo "$*: fails on \"$(FAILS_ON_$*)\", $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	touch $@

clean:
	rm -rf $(BUILD)
