# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC = cc
LIMIT ?= 300
RUMURFLAGS ?= --threads 4 --pack-state off

MODELS := clb_messages clb_pipeline

# Each counterexample is a model with one rule removed, and the error it must give
COUNTEREXAMPLES := fill-bound eviction-hold tag-write-lock flush-drain \
	flight-hazard merge-limit free-lock-start reservation

fill-bound := clb_messages WithoutFillBound
fill-bound.error := read miss returned stale data
eviction-hold := clb_messages WithoutEvictionHold
eviction-hold.error := miss entry for a sector in the eviction buffer
tag-write-lock := clb_messages WithoutTagWriteLock
tag-write-lock.error := read hit decoded another sector or a stale length
flush-drain := clb_messages WithoutFlushDrain
flush-drain.error := DRAM misses a write after a drain
flight-hazard := clb_pipeline WithoutFlightHazard
flight-hazard.error := two miss entries for one sector
merge-limit := clb_pipeline WithoutMergeLimit
merge-limit.error := return queue waits for the merge result register
free-lock-start := clb_pipeline WithoutFreeLockStart
free-lock-start.error := deadlock
reservation := clb_pipeline WithoutReservation
reservation.error := read left the tag stage without a response slot

.PHONY: all counterexamples trace clean $(MODELS) $(COUNTEREXAMPLES)

all: $(MODELS)

# Generate the verifier from a model with one constant replaced, compile and run it
# $(1) run name, $(2) model, $(3) constant, $(4) new value
define explore
	@mkdir -p $(BUILD)
	@echo "$(1): generating the verifier from $(2).m"
	@if [ -n "$(3)" ] && ! grep -q "^  $(3): " $(2).m; then \
		echo "$(1): FAIL, constant $(3) not found in $(2).m"; exit 1; fi
	@sed -e "s/^  $(3): .*;/  $(3): $(4);/" $(2).m | $(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$(1).c
	@echo "$(1): compiling"
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): exploring with a limit of $(LIMIT) s, log in $(BUILD)/$(1).log"
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; echo $$? > $(BUILD)/$(1).status
endef

# Run a model as it stands, which must find no error and hit every cover
$(MODELS):
	$(call explore,$@,$@,TraceCase,0)
	@grep -E "cover|states," $(BUILD)/$@.log | sed -e "s/^[[:space:]]*/$@: /"
	@if [ "$$(cat $(BUILD)/$@.status)" != 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
		grep -A 3 "error trace for" $(BUILD)/$@.log; \
		echo "$@: FAIL, exit status $$(cat $(BUILD)/$@.status)"; exit 1; fi
	@echo "$@: pass"

# Each rule removed must give its own error
counterexamples: $(COUNTEREXAMPLES)

$(COUNTEREXAMPLES):
	$(call explore,$@,$(word 1,$($@)),$(word 2,$($@)),true)
	@if [ "$$(cat $(BUILD)/$@.status)" = 0 ] || ! grep -q "$($@.error)" $(BUILD)/$@.log; then \
		echo "$@: FAIL, expected \"$($@.error)\""; exit 1; fi
	@grep -c "^Rule " $(BUILD)/$@.log | sed -e "s/^/$@: counterexample of /" -e "s/$$/ steps/"
	@echo "$@: found \"$($@.error)\" as expected"

# Shortest path to one review case, for example make trace MODEL=clb_pipeline CASE=1
trace:
	@if [ -z "$(MODEL)" ] || [ -z "$(CASE)" ]; then echo "trace: set MODEL and CASE"; exit 1; fi
	$(call explore,trace-$(MODEL)-$(CASE),$(MODEL),TraceCase,$(CASE))
	@if ! grep -q "trace of" $(BUILD)/trace-$(MODEL)-$(CASE).log; then \
		echo "trace: FAIL, case $(CASE) not reached"; exit 1; fi
	@grep "^Rule " $(BUILD)/trace-$(MODEL)-$(CASE).log

clean:
	rm -rf $(BUILD)
