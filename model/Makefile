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
all model: $(MODELS:%=$(BUILD)/%.pass)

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
RULES := crossing_fifo_early_ready crossing_fifo_late_rx_reset crossing_registers_early_cfg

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

clean:
	rm -rf $(BUILD)
