BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# design choices that the spec makes; each is turned off once and must fail
MESSAGE_VARIANTS := LINK_UP MASK_SELECT WALK_HOLDS_ENTRY WALK_VIA_REPLAY SPILL_HOLD
PIPELINE_VARIANTS := ROW_BUSY SPILL_HOLD_AT_WB MASK_SELECT WALK_HOLDS_ENTRY MOVE_AFTER_WALK_READ

# revision B of the pipeline model must pass too, and each of its own choices must fail undone
REVISION_B := $(BUILD)/ksf_pipeline-REVISION_B
REVISION_B_VARIANTS := LOOKUP_FLAG_ONLY REREAD_EXEMPT

RUMUR_FLAGS_ksf_messages :=
RUMUR_FLAGS_ksf_pipeline := --deadlock-detection off

VARIANT_LOGS := $(foreach v,$(MESSAGE_VARIANTS),$(BUILD)/ksf_messages-$(v).log) \
                $(foreach v,$(PIPELINE_VARIANTS),$(BUILD)/ksf_pipeline-$(v).log) \
                $(foreach v,$(REVISION_B_VARIANTS),$(REVISION_B)-$(v).log)

.PHONY: all models variants clean
all: models variants

models: $(BUILD)/ksf_messages.pass $(BUILD)/ksf_pipeline.pass $(REVISION_B).pass

variants: $(VARIANT_LOGS:.log=.fail)

$(BUILD):
	mkdir -p $@

# the model as written must find no error
$(BUILD)/%.pass: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS_$*) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout 300 $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states,' $(BUILD)/$*.log > $@

# a variant with one design choice undone must report an error
.SECONDEXPANSION:
$(BUILD)/%.fail: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	sed 's/^  $(lastword $(subst -, ,$*)): true;/  $(lastword $(subst -, ,$*)): false;/' $< > $(BUILD)/$*.m
	! cmp -s $< $(BUILD)/$*.m
	$(RUMUR) $(RUMUR_FLAGS_$(firstword $(subst -, ,$*))) --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout 300 $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	{ grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; grep -m1 'violated' $(BUILD)/$*.log || true; } > $@
	test -s $@

$(REVISION_B).m: ksf_pipeline.m | $(BUILD)
	sed 's/^  REVISION_B: false;/  REVISION_B: true;/' $< > $@
	! cmp -s $< $@

$(REVISION_B).pass: $(REVISION_B).m
	$(RUMUR) $(RUMUR_FLAGS_ksf_pipeline) --threads $(THREADS) --output $(REVISION_B).c $<
	$(CC) $(CFLAGS) -o $(REVISION_B) $(REVISION_B).c -lpthread
	timeout 300 $(REVISION_B) > $(REVISION_B).log 2>&1
	grep -q 'No error found' $(REVISION_B).log
	grep -E 'states,' $(REVISION_B).log > $@

$(foreach v,$(REVISION_B_VARIANTS),$(REVISION_B)-$(v).fail): $(REVISION_B)-%.fail: $(REVISION_B).m
	sed 's/^  $*: true;/  $*: false;/' $< > $(REVISION_B)-$*.m
	! cmp -s $< $(REVISION_B)-$*.m
	$(RUMUR) $(RUMUR_FLAGS_ksf_pipeline) --threads $(THREADS) --output $(REVISION_B)-$*.c $(REVISION_B)-$*.m
	$(CC) $(CFLAGS) -o $(REVISION_B)-$* $(REVISION_B)-$*.c -lpthread
	! timeout 300 $(REVISION_B)-$* > $(REVISION_B)-$*.log 2>&1
	{ grep -A2 'error trace for' $(REVISION_B)-$*.log | tail -1; grep -m1 'violated' $(REVISION_B)-$*.log || true; } > $@
	test -s $@

clean:
	rm -rf $(BUILD)
