BUILD ?= ../build/proto
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --colour off --counterexample-trace full
CFLAGS_MODEL = -O2 -mcx16

# The pipeline model steps its own drain check, and the message model ends in
# a final state, so deadlock is checked as "stuck" there and not at all here.
reuse_pipe_DEADLOCK = off
batch_msgs_DEADLOCK = stuck

# Broken variants and the error each one must report
reuse_pipe_VARIANTS = 1 2 3 4 5 6
reuse_pipe_EXPECT_1 = slot differs from the in-order reference
reuse_pipe_EXPECT_2 = slot differs from the in-order reference
reuse_pipe_EXPECT_3 = slot differs from the in-order reference
reuse_pipe_EXPECT_4 = slot differs from the in-order reference
reuse_pipe_EXPECT_5 = slot differs from the in-order reference
reuse_pipe_EXPECT_6 = slot differs from the in-order reference
batch_msgs_VARIANTS = 1 2 3
batch_msgs_EXPECT_1 = the order queue holds every batch not yet released
batch_msgs_EXPECT_2 = cluster credits are conserved
batch_msgs_EXPECT_3 = raster receives a batch out of issue order

MODELS = reuse_pipe batch_msgs
VARIANT_RUNS = $(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(m)_v$(v)))

.PHONY: model pass variants clean FORCE
model: pass variants

pass: $(MODELS:%=$(BUILD)/%.pass)
variants: $(VARIANT_RUNS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# CHECKS THAT MUST PASS
$(BUILD)/%.pass: %.m FORCE | $(BUILD)
	@rm -f $@
	rumur $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) --output $(BUILD)/$*.c $<
	cc $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then echo "FAIL $*: time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		grep -E "failed|violated|deadlock|error" $(BUILD)/$*.log | head -5; \
		echo "FAIL $*: see $(BUILD)/$*.log"; exit 1; fi; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' $(BUILD)/$*.log); \
	if [ -z "$$states" ]; then echo "FAIL $*: no state count in the log"; exit 1; fi; \
	echo "PASS $*: $$states, $$seconds s"; \
	echo "$$states, $$seconds s" > $@

# BROKEN VARIANTS THAT MUST FAIL
.SECONDEXPANSION:
$(BUILD)/%.fail: $$(word 1,$$(subst _v, ,$$*)).m FORCE | $(BUILD)
	@rm -f $@; model=$(word 1,$(subst _v, ,$*)); variant=$(word 2,$(subst _v, ,$*)); \
	sed "s/^  VARIANT : 0;/  VARIANT : $$variant;/" $< > $(BUILD)/$*.m; \
	if cmp -s $< $(BUILD)/$*.m; then echo "FAIL $*: no VARIANT line in $<"; exit 1; fi; \
	rumur $(RUMUR_FLAGS) --deadlock-detection $($(word 1,$(subst _v, ,$*))_DEADLOCK) \
		--quiet --output $(BUILD)/$*.c $(BUILD)/$*.m || exit 1; \
	cc $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread || exit 1; \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "FAIL $*: time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "FAIL $*: broken variant passed"; exit 1; fi; \
	if ! grep -q "$($(word 1,$(subst _v, ,$*))_EXPECT_$(word 2,$(subst _v, ,$*)))" $(BUILD)/$*.log; then \
		grep -E "failed|violated|deadlock|error" $(BUILD)/$*.log | head -3; \
		echo "FAIL $*: not the expected error"; exit 1; fi; \
	echo "CAUGHT $*: $($(word 1,$(subst _v, ,$*))_EXPECT_$(word 2,$(subst _v, ,$*)))"; \
	touch $@

clean:
	rm -rf $(BUILD)

FORCE:
