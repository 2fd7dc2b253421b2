# Bolson-CLB build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/stamps.mk
include flow/flow.mk
include flow/handoff.mk
include tests/four_state/four_state.mk
include scripts/scan_shift/scan_shift.mk
include scripts/flat_timing/flat_timing.mk
include scripts/ir_split/ir_split.mk
include scripts/bank_budgets/bank_budgets.mk
include scripts/bus_repeaters/bus_repeaters.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci units unit-bank unit-ports bench-selftest bench-checks-selftest vectors-check function-bank function-top check-vt check-vt-selftest signoff signoff-bank signoff-top model clean

# Unit benches of the bank and the port units
unit-bank:
	SIM="$(SIMULATE)" tests/bank/run.sh 8 4

unit-ports:
	SIM="$(SIMULATE)" tests/ports/run.sh

units: unit-bank unit-ports

# The ordering run on RTL whose requests may spend the command credit kept for
# alloc, which it must fail
BENCH_BAD := build/bench_selftest

bench-selftest:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)
	cp -r rtl $(BENCH_BAD)/rtl
	sed -f tests/cases/alloc_credit_spent.sed rtl/tag_pipe.v > $(BENCH_BAD)/rtl/tag_pipe.v
	@if cmp -s rtl/tag_pipe.v $(BENCH_BAD)/rtl/tag_pipe.v; then \
		echo "selftest: the edit left tag_pipe.v unchanged"; exit 1; fi
	@if RTL_DIR=$(BENCH_BAD)/rtl BENCH_OUT=$(BENCH_BAD) tb/run.sh verilator ordering; then \
		echo "selftest: RTL that spends the alloc credit passed the ordering run"; exit 1; fi
	@grep -q "^ERROR .*response" $(BENCH_BAD)/verilator-test=ordering.log || { \
		echo "selftest: the ordering run failed without a response error"; exit 1; }
	@echo "selftest: the spent alloc credit was refused"

# The bus latency and reset edge checks of the bench, each on a broken copy
# that it must refuse
bench-checks-selftest:
	SIM="$(SIMULATE_BENCH)" SELFTEST_OUT=build/bench_checks tb/selftest.sh sim

# Generated vectors agree with the reference model
vectors-check:
	python3 scripts/gen_fpc_vectors.py --check

# Lock, design rules and bench of each level
function-bank:
	signoff run signoff/clb_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/clb_bank.function

function-top:
	signoff run signoff/clb_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/clb_top.function

# SLVT share of the routed bank and top
check-vt:
	python3 scripts/check_vt_share.py build/clb_bank/final/clb_bank.def
	python3 scripts/check_vt_share.py build/clb_top/final/clb_top.def

# The same check on a layout that breaks the limit, which it must refuse
check-vt-selftest:
	@if python3 scripts/check_vt_share.py tests/cases/vt_share_over.def; then \
		echo "selftest: a layout of 75% SLVT passed"; exit 1; fi
	@echo "selftest: the SLVT share over the limit was refused"

# Whole sign-off of each level, the bank first because the top reads its views
# and its report
signoff-bank: bank-final bank-views
	signoff run $(BANK_SIGNOFF) --out $(SIGNOFF_OUT)/clb_bank

signoff-top: top-final
	signoff run $(TOP_SIGNOFF) --out $(SIGNOFF_OUT)/clb_top

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks of the layouts. The top is laid out while the
# bank's sign-off runs, since it needs only the bank's views; the top's
# sign-off reads the bank's report, so it comes after both. Every step runs,
# and the target fails if any step failed.
SIGNOFF_STEPS := signoff-top check-floorplan check-floorplan-selftest check-vt check-vt-selftest \
	scan-shift-bank scan-shift-top scan-shift-selftest flat-timing flat-timing-selftest four-state four-state-selftest

signoff:
	@failed=""; \
	echo "signoff: signoff-bank and top-final side by side"; \
	$(MAKE) --no-print-directory -k -j2 signoff-bank top-final || failed=" signoff-bank/top-final"; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps and the two levels passed"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Test command of the README
ci: vectors-check check-vt-selftest units four-state four-state-selftest bench-selftest bench-checks-selftest function-bank function-top flow-ci
	@echo "ci: 11 passed, 0 failed"

clean:
	rm -rf build/*
