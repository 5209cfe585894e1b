# -----------------------------------------------------------------------------
# model.mk: build and run the Murphi protocol models
# -----------------------------------------------------------------------------

MODEL_SRC   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_SRC)/../build/model

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

# -----------------------------------------------------------------------------
# Models as written, every property must hold
# -----------------------------------------------------------------------------

model: $(MODEL_BUILD)/plog_messages.pass $(MODEL_BUILD)/plog_coalescer.pass

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails like a property.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -4 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi
	@echo "model $*: PASS"
	@touch $@

# -----------------------------------------------------------------------------
# Fault variants, each must fail with its own message
# -----------------------------------------------------------------------------

# name:model:expected message:switch=value[,switch=value]
# The contract variant runs with one ID, which keeps its liveness pass to
# seconds. With two IDs the same failure needs about 270 s.
MODEL_FAULTS := \
  early_release:plog_messages:release.before.an.entry.is.persistent:EARLY_RELEASE=true \
  no_contract:plog_messages:every.transaction.can.complete..violated:CAPACITY_CONTRACT=false,ID_COUNT=1 \
  no_commit_reserve:plog_messages:deadlock:COMMIT_RESERVE=false \
  no_slot_match:plog_messages:deadlock:SLOT_MATCH=false \
  no_forward:plog_coalescer:store.to.a.line.that.its.transaction.does.not.hold:FORWARD_AHEAD=false \
  no_write_bypass:plog_coalescer:read.of.undefined.value.in.compareRead:WRITE_BYPASS=false \
  no_end_flush:plog_coalescer:read.of.undefined.value.in.entries:END_FLUSH=false

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  IFS=: read name source message switches <<< "$$fault"; \
	  base=$(MODEL_BUILD)/faults/$$name; \
	  cp $(MODEL_SRC)/$$source.m $$base.m; \
	  for switch in $${switches//,/ }; do \
	    sed -i "s/^\(  $${switch%%=*} *: *\)[^;]*;/\1$${switch#*=};/" $$base.m; \
	  done; \
	  if cmp -s $$base.m $(MODEL_SRC)/$$source.m; then \
	    echo "fault $$name: switches not found"; failed=1; continue; \
	  fi; \
	  if ! $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m \
	     || ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread; then \
	    echo "fault $$name: model not built"; failed=1; continue; \
	  fi; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$message" $$base.log; then \
	    echo "fault $$name: failed as expected ($$(grep -m1 -o "$$message" $$base.log))"; \
	  else \
	    echo "fault $$name: NOT DETECTED (exit $$status), see $$base.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-faults: SHELL := /bin/bash
