# Murphi models of the link protocol and the slice input buffer

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS_MODEL := -O2 -mcx16

# Link model sizes
# The restart run keeps the sizes in the source, with faults and one source
# on link 0. The ring run drops the faults and loads all three routers for
# the deadlock check.
LINK_RING := -e 's/^  BUDGET: .*/  BUDGET: 2;/' \
             -e 's/^  SOURCES: .*/  SOURCES: 3;/' \
             -e 's/^  NEAREST: .*/  NEAREST: 2;/' \
             -e 's/^  FARTHEST: .*/  FARTHEST: 2;/' \
             -e 's/^  CHANNEL: .*/  CHANNEL: 1;/' \
             -e 's/^  FAULTS: .*/  FAULTS: false;/'

# Bad inputs that each check must reject
LINK_ACK_UNGUARDED := -e 's/^  ACK_GUARD: .*/  ACK_GUARD: false;/'
LINK_NO_DATELINE := $(LINK_RING) -e 's/^  DATELINE_ROUTER: .*/  DATELINE_ROUTER: 3;/'
BUFFER_READ_NEW := -e 's/^  READ_NEW_FLIT: .*/  READ_NEW_FLIT: true;/'

PASSES := link_restart link_ring buffer
FAILS := link_ack_unguarded link_no_dateline buffer_read_new

.PHONY: all check counterexamples clean tool
.SECONDARY:

all: check counterexamples

check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASSES)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAILS)))

tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur"; exit 1; }

# Write each variant from its source
$(BUILD)/link_restart.m: link.m | $(BUILD)
	cp $< $@
$(BUILD)/link_ring.m: link.m | $(BUILD)
	sed $(LINK_RING) $< > $@
$(BUILD)/link_ack_unguarded.m: link.m | $(BUILD)
	sed $(LINK_ACK_UNGUARDED) $< > $@
$(BUILD)/link_no_dateline.m: link.m | $(BUILD)
	sed $(LINK_NO_DATELINE) $< > $@
$(BUILD)/buffer.m: buffer.m | $(BUILD)
	cp $< $@
$(BUILD)/buffer_read_new.m: buffer.m | $(BUILD)
	sed $(BUFFER_READ_NEW) $< > $@

# Generate and compile the verifier
$(BUILD)/%: $(BUILD)/%.m | tool
	@echo "model: generating $*"
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS_MODEL) -o $@ $@.c -lpthread

# Run a model that must hold
$(BUILD)/%.pass: $(BUILD)/%
	@echo "model: checking $*"
	@$< > $<.log 2>&1; status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states' $<.log | tr -s ' \t' ' '); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $<.log; then \
	  echo "model: $* holds:$$summary"; touch $@; \
	else \
	  echo "model: $* FAILED (exit $$status):$$summary, see $<.log"; \
	  grep -E 'failed|violated' $<.log; exit 1; \
	fi

# Run a bad input that must be rejected
$(BUILD)/%.fail: $(BUILD)/%
	@echo "model: checking that $* is rejected"
	@$< > $<.log 2>&1; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states' $<.log | tr -s ' \t' ' '); \
	if grep -q 'error(s) found' $<.log; then \
	  echo "model: $* rejected:$$summary"; grep -E 'failed|violated' $<.log | tr -s ' \t' ' '; touch $@; \
	else \
	  echo "model: $* was NOT rejected:$$summary, see $<.log"; exit 1; \
	fi

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
