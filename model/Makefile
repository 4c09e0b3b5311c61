# Murphi models of the ring and the bank

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --set-capacity 67108864
CFLAGS = -O2 -mcx16 -pthread

PASS = ring ring_hotspot ring_response bank
FAIL = ring_exempt bank_no_interlock

# Expected message of each run that must fail
EXPECT_ring_exempt = invariant "every request injects in time" failed
EXPECT_bank_no_interlock = answer differs from issue order

.PHONY: all $(PASS) $(FAIL)
.SECONDARY:

all: $(PASS) $(FAIL)
	@echo "model: every run gave the expected result"

# Derive the variants from the two models
$(BUILD)/ring.m: ring.m | $(BUILD)
	cp $< $@

$(BUILD)/ring_hotspot.m: ring.m | $(BUILD)
	sed 's/^  HOTSPOT: false;/  HOTSPOT: true;/' $< > $@
	grep -q '^  HOTSPOT: true;' $@

$(BUILD)/ring_response.m: ring.m | $(BUILD)
	sed 's/^  RESPONSE: false;/  RESPONSE: true;/' $< > $@
	grep -q '^  RESPONSE: true;' $@

$(BUILD)/ring_exempt.m: ring.m | $(BUILD)
	sed -e 's/^  RESERVER_EXEMPT: false;/  RESERVER_EXEMPT: true;/' -e 's/^  FILLED_START: true;/  FILLED_START: false;/' $< > $@
	grep -q '^  RESERVER_EXEMPT: true;' $@
	grep -q '^  FILLED_START: false;' $@

$(BUILD)/bank.m: bank.m | $(BUILD)
	cp $< $@

$(BUILD)/bank_no_interlock.m: bank.m | $(BUILD)
	sed 's/^  INTERLOCK: true;/  INTERLOCK: false;/' $< > $@
	grep -q '^  INTERLOCK: false;' $@

$(BUILD):
	mkdir -p $@

# Generate and compile each checker. The runs that must fail use one thread,
# so that their traces come out the same every time.
$(FAIL:%=$(BUILD)/%.c): THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Run a checker that must find no error
$(PASS): %: $(BUILD)/%.checker
	@echo "model $@: checking"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model $@: FAIL, did not finish in $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  sed -n '/Status:/,$$p' $(BUILD)/$@.log | head -60; \
	  echo "model $@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model $@: pass"

# Run a checker that must find its one known error
$(FAIL): %: $(BUILD)/%.checker
	@echo "model $@: checking, an error is expected"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log || true; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$(EXPECT_$@)' $(BUILD)/$@.log; then \
	  echo "model $@: FAIL, the expected error was not found (exit $$status)"; exit 1; \
	fi; \
	echo 'model $@: pass, found: $(EXPECT_$@)'
