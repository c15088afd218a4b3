MURPHI_SRC := model/murphi
MURPHI_OUT := build/model/murphi
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

# A run is a model with some constants replaced. A run with an expected
# message is a known bad setting and passes only when the checker reports it.
# run name, model, constant settings, expected message, checker options
MURPHI_RUNS :=

define murphi_run
MURPHI_RUNS += $(1)
MURPHI_MODEL_$(1) := $(2)
MURPHI_SET_$(1) := $(3)
MURPHI_EXPECT_$(1) := $(4)
MURPHI_OPTS_$(1) := $(5)
endef

# NORMAL SETTINGS
$(eval $(call murphi_run,credit_link,credit_link,,))
$(eval $(call murphi_run,replay_sched,replay_sched,,))
$(eval $(call murphi_run,replay_sched_lanes2,replay_sched,LANES=2 ISSUE_BOUND=9,))

# KNOWN BAD SETTINGS
$(eval $(call murphi_run,credit_no_holdoff,credit_link,HOLDOFF=0,credit pulse reached an instance held in reset))
$(eval $(call murphi_run,credit_no_holdoff_count,credit_link,HOLDOFF=0 STRICT=false,east credits conserved))
$(eval $(call murphi_run,credit_no_holdoff_hang,credit_link,HOLDOFF=0 STRICT=false COUNT_CHECK=false,deadlock))
$(eval $(call murphi_run,credit_no_holdoff_live,credit_link,HOLDOFF=0 STRICT=false COUNT_CHECK=false,source can always get a credit,--deadlock-detection off))
$(eval $(call murphi_run,credit_source_start,credit_link,SOURCE_START=DEPTH STRICT=false COUNT_CHECK=false,descriptor lost or out of order))
$(eval $(call murphi_run,replay_no_phantom,replay_sched,PHANTOMS=false ISSUE_CHECK=false,deadlock))
$(eval $(call murphi_run,replay_no_phantom_live,replay_sched,PHANTOMS=false ISSUE_CHECK=false,every token completes,--deadlock-detection off))
$(eval $(call murphi_run,replay_room_fifo_only,replay_sched,ROOM_FLIGHT=false LANES=2 WPIPE=4 ISSUE_CHECK=false,realignment FIFO overflow))
$(eval $(call murphi_run,replay_depth4,replay_sched,DEPTH=4,token issue longer than the cycle bound))
$(eval $(call murphi_run,replay_no_arbiter,replay_sched,ARBITRATE=false,two reads in one bank))
$(eval $(call murphi_run,replay_no_bypass,replay_sched,BYPASS=false,word released out of order))
$(eval $(call murphi_run,replay_refuse0,replay_sched,REFUSE_BOUND=0,refused read not served within the bound))

MURPHI_PASS := $(foreach r,$(MURPHI_RUNS),$(if $(MURPHI_EXPECT_$(r)),,$(r)))
MURPHI_FAIL := $(foreach r,$(MURPHI_RUNS),$(if $(MURPHI_EXPECT_$(r)),$(r)))

.PHONY: model model-broken model-clean
.SECONDARY: $(foreach r,$(MURPHI_RUNS),$(MURPHI_OUT)/$(r).m $(MURPHI_OUT)/$(r).c $(MURPHI_OUT)/$(r).bin)

model: $(MURPHI_PASS:%=$(MURPHI_OUT)/%.pass)

model-broken: $(MURPHI_FAIL:%=$(MURPHI_OUT)/%.pass)

model-clean:
	rm -rf $(MURPHI_OUT)

# A known bad setting runs on one thread, so the search order and the
# first error found are the same on every run.
# Model with constants replaced. A setting that matches no constant line
# stops the build, so a renamed constant cannot turn a run into a copy.
$(MURPHI_OUT)/%.m: $(MURPHI_SRC)/model.mk $(MURPHI_SRC)/credit_link.m $(MURPHI_SRC)/replay_sched.m
	@mkdir -p $(@D)
	cp $(MURPHI_SRC)/$(MURPHI_MODEL_$*).m $@.tmp
	@for setting in $(MURPHI_SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "no constant $$name in $(MURPHI_MODEL_$*).m"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MURPHI_OUT)/%.c: $(MURPHI_OUT)/%.m
	$(RUMUR) --quiet --threads $(if $(MURPHI_EXPECT_$*),1,$(MURPHI_THREADS)) $(MURPHI_OPTS_$*) --output $@ $<

$(MURPHI_OUT)/%.bin: $(MURPHI_OUT)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# A time-out or a crash fails the run whatever the expectation.
$(MURPHI_OUT)/%.pass: $(MURPHI_OUT)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) ./$< > $(MURPHI_OUT)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_OUT)/$*.log); \
	expect='$(MURPHI_EXPECT_$*)'; \
	if [ $$rc -ge 124 ]; then \
	  echo "FAIL $*: checker timed out or crashed (exit $$rc)"; exit 1; \
	elif [ -z "$$expect" ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MURPHI_OUT)/$*.log; then \
	    echo "FAIL $*: see $(MURPHI_OUT)/$*.log"; exit 1; \
	  fi; \
	  echo "PASS $*: no error, $$states, $${seconds} s"; \
	else \
	  if [ $$rc -eq 0 ] || ! grep -E -A2 -m1 'error trace|liveness property' $(MURPHI_OUT)/$*.log | grep -q "$$expect"; then \
	    echo "FAIL $*: expected \"$$expect\", see $(MURPHI_OUT)/$*.log"; exit 1; \
	  fi; \
	  echo "PASS $*: found \"$$expect\" after $$states"; \
	fi
	@touch $@
