# ============================================================================
# model.mk
# Murphi model checks of the egress protocol
# ============================================================================

BUILD         ?= build
MODEL_DIR     := model
MODEL_OUT     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Models and their fault variants
# ----------------------------------------------------------------------------

# Each variant sets the model's FAULT constant. A variant must fail, and the
# design (FAULT 0) must pass within MODEL_LIMIT seconds.
EGRESS_FAULTS := 1 2
GRANT_FAULTS  := 1 2

egress_protocol_DEADLOCK := stuck
grant_pipeline_DEADLOCK  := off

.PHONY: model model-egress model-grant

model: model-egress model-grant

model-egress: $(MODEL_OUT)/egress_protocol.pass \
              $(foreach v,$(EGRESS_FAULTS),$(MODEL_OUT)/egress_protocol_fault$(v).fail)

model-grant: $(MODEL_OUT)/grant_pipeline.pass \
             $(foreach v,$(GRANT_FAULTS),$(MODEL_OUT)/grant_pipeline_fault$(v).fail)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A fault variant is the model with its FAULT constant changed. The recipe
# fails when the constant is not found, so a renamed constant cannot hide a
# variant that would then pass as the design.
.SECONDEXPANSION:
$(MODEL_OUT)/%.m: $(MODEL_DIR)/$$(firstword $$(subst _fault, ,$$*)).m
	@mkdir -p $(MODEL_OUT)
	sed -E 's/^(  FAULT +: )0;/\1$(or $(word 2,$(subst _fault, ,$*)),0);/' $< > $@
	grep -Eq '^  FAULT +: $(or $(word 2,$(subst _fault, ,$*)),0);' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --deadlock-detection $($(firstword $(subst _fault, ,$*))_DEADLOCK) \
	  --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	@start=$$(date +%s); timeout $(MODEL_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(MODEL_OUT)/$*.log; \
	  grep -v '^	 thread' $(MODEL_OUT)/$*.log | tail -8; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "MODEL FAIL $* (exit $$status, see $(MODEL_OUT)/$*.log)"; exit 1; \
	  fi
	@echo "MODEL PASS $*"
	@touch $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	@rm -f $@
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E 'Assertion failed|Invariant|error:|deadlock|error\(s\) found' $(MODEL_OUT)/$*.log | head -4; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_OUT)/$*.log; then \
	    echo "MODEL FAIL $*: the faulty variant was not caught (exit $$status)"; exit 1; \
	  fi
	@echo "MODEL PASS $* (fault found)"
	@touch $@

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin
