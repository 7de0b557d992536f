# Murphi models of the bank pipeline and the half protocol

BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 2
LIMIT ?= 300
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

MODELS := mpc_halves mpc_bank_pipeline
HALVES_FAULTS := 1 2 3 4
BANK_FAULTS := 1 2 3 4 5 6

.PHONY: model faults clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

faults: $(foreach f,$(HALVES_FAULTS),$(BUILD)/mpc_halves_fault$(f).caught) \
        $(foreach f,$(BANK_FAULTS),$(BUILD)/mpc_bank_pipeline_fault$(f).caught)

# generate and compile a verifier
$(BUILD)/%.m: %.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/mpc_halves_fault%.m: mpc_halves.m
	@mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(BUILD)/mpc_bank_pipeline_fault%.m: mpc_bank_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# run a model, which must finish within the limit without an error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v '^[[:space:]]*thread' $(BUILD)/$*.log | tail -4; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(BUILD)/$*.log; echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: pass"; touch $@

# run a fault variant, which must be rejected
$(BUILD)/%.caught: $(BUILD)/%.verifier
	@echo "fault $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "fault $*: FAIL, not caught"; exit 1; fi; \
	grep -A2 'error trace for' $(BUILD)/$*.log | sed -n 3p; echo "fault $*: caught"; touch $@

clean:
	rm -rf $(BUILD)
