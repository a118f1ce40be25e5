OUT ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16 -pthread
THREADS ?= 2
TIMEOUT ?= 600

# CONFIGURATIONS
# name, model, constant overrides, expected result (pass, or the error text the run must report)

MESSAGES_RUNS := messages_base messages_flush messages_invalidate \
                 messages_fault_wb_release messages_fault_stale_install \
                 messages_fault_credit messages_fault_no_replay_compare \
                 messages_fault_flush_eviction
PIPELINE_RUNS := pipeline_fixed pipeline_plan pipeline_no_bypass pipeline_no_hold

messages_base_SET := COMMAND=0 FAULT=0
messages_flush_SET := COMMAND=1 MISSES=1
messages_invalidate_SET := COMMAND=2
messages_fault_wb_release_SET := FAULT=1
messages_fault_stale_install_SET := COMMAND=2 FAULT=2
messages_fault_credit_SET := FAULT=3
messages_fault_no_replay_compare_SET := FAULT=4
messages_fault_flush_eviction_SET := COMMAND=1 MISSES=1 FAULT=5

messages_fault_wb_release_EXPECT := invariant "one owner per line" failed
messages_fault_stale_install_EXPECT := stale translation used after the invalidate ended
messages_fault_credit_EXPECT := replay queue overflow
messages_fault_no_replay_compare_EXPECT := request completed ahead of an older one
messages_fault_flush_eviction_EXPECT := flush ended before a dirty line reached host memory

pipeline_fixed_SET := FIX=3
pipeline_plan_SET := FIX=0
pipeline_no_bypass_SET := FIX=2
pipeline_no_hold_SET := FIX=1

pipeline_plan_EXPECT := hit on a way that no longer holds the line
pipeline_no_bypass_EXPECT := hit on a way that no longer holds the line
pipeline_no_hold_EXPECT := request completed ahead of an older one

RUNS := $(MESSAGES_RUNS) $(PIPELINE_RUNS)

.PHONY: all clean
.SECONDARY:
all: $(RUNS:%=$(OUT)/%.ok)

# MODEL VARIANTS

define variant
$(OUT)/$(1).m: $(2) Makefile
	mkdir -p $(OUT)
	sed -e '' $(foreach s,$($(1)_SET),-e 's/^  $(word 1,$(subst =, ,$(s))): [0-9]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') $(2) > $$@
	$(foreach s,$($(1)_SET),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $$@ &&) true
endef
$(foreach r,$(MESSAGES_RUNS),$(eval $(call variant,$(r),cmt_messages.m)))
$(foreach r,$(PIPELINE_RUNS),$(eval $(call variant,$(r),cmt_pipeline.m)))

# VERIFIERS

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%.exe: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# RUNS
# A run that must pass needs exit status 0 and the checker's clean summary. A run that must
# fail needs a non-zero status other than the time-out and its own error text.

$(OUT)/%.ok: $(OUT)/%.exe
	@rm -f $@
	status=0; timeout $(TIMEOUT) ./$< > $(OUT)/$*.log 2>&1 || status=$$?; \
	expect='$($*_EXPECT)'; \
	if [ -z "$$expect" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log || \
	     ! grep -qE '^[[:space:]]*[1-9][0-9]* states, ' $(OUT)/$*.log; then \
	    echo "$*: FAIL (status $$status, see $(OUT)/$*.log)"; exit 1; fi; \
	else \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $(OUT)/$*.log; then \
	    echo "$*: FAIL (expected a counterexample: $$expect; status $$status)"; exit 1; fi; \
	fi; \
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(OUT)/$*.log | sed "s/^[[:space:]]*/$*: /"
	@touch $@

clean:
	rm -rf $(OUT)
