# Bolson-CLB build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# Judge of a self-test's run on a bad input: the log must hold the expected
# refusal, which it quotes after "selftest:"
EXPECT_REFUSAL := tests/expect_refusal.sh

include tools/tools.mk
include flow/stamps.mk
include flow/flow.mk
include flow/bank_eco.mk
include flow/top_eco.mk
include flow/handoff.mk
include tests/four_state/four_state.mk
include scripts/scan_shift/scan_shift.mk
include scripts/flat_timing/flat_timing.mk
include scripts/ir_split/ir_split.mk
include scripts/bank_budgets/bank_budgets.mk
include scripts/bus_repeaters/bus_repeaters.mk
include scripts/pin_map/pin_map.mk
include scripts/placement_paths/placement_paths.mk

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
	@if RTL_DIR=$(BENCH_BAD)/rtl BENCH_OUT=$(BENCH_BAD) tb/run.sh verilator ordering > $(BENCH_BAD)/run.log 2>&1; then \
		echo "selftest: RTL that spends the alloc credit passed the ordering run"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BENCH_BAD)/verilator-test=ordering.log "^ERROR .*response" "the ordering run of RTL that spends the alloc credit"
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

# SLVT share of the ECO'd bank and top
check-vt:
	python3 scripts/check_vt_share.py $(BANK_ECO)/clb_bank.def
	python3 scripts/check_vt_share.py $(TOP_ECO_FINAL)/clb_top.def

# The same check on a layout that breaks the limit, which it must refuse
check-vt-selftest:
	@mkdir -p build/check_vt
	@if python3 scripts/check_vt_share.py tests/cases/vt_share_over.def > build/check_vt/over.log 2>&1; then \
		echo "selftest: a layout of 75% SLVT passed"; exit 1; fi
	@$(EXPECT_REFUSAL) build/check_vt/over.log "^vt: FAIL SLVT share 75.0% is over 35%$$" "the layout of 75% SLVT"
	@echo "selftest: the SLVT share over the limit was refused"

# Whole sign-off of each level after its ECO, the bank first because the top
# reads its views and its report. SIGNOFF_FLAGS=--release holds both to the
# release bars.
BANK_ECO_SIGNOFF ?= signoff/clb_bank_eco.toml
TOP_ECO_SIGNOFF ?= signoff/clb_top_eco.toml
SIGNOFF_FLAGS ?=

signoff-bank: bank-eco-final
	signoff run $(BANK_ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/clb_bank_eco

signoff-top: top-eco-final $(TOP_FINAL)/clb_top.def
	signoff run $(TOP_ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/clb_top_eco

# Every level from a clean checkout to GDS as released, the ECO of each on its
# released layout, the sign-off command on both and the project's own checks
# of the ECO'd layouts. The top is laid out and changed while the bank's
# sign-off runs, since it needs only the bank's views; the top's sign-off
# reads the bank's report, so it comes after both. Every step runs, and the
# target fails if any step failed.
SIGNOFF_STEPS := signoff-top bank-eco-lef-check check-floorplan check-floorplan-selftest check-vt check-vt-selftest \
	scan-shift-bank scan-shift-top scan-shift-selftest tree-clock-check tree-clock-check-selftest flat-timing flat-timing-selftest \
	bank-budget-groups bank-budget-groups-selftest pin-map-compare pin-map-compare-selftest four-state four-state-selftest \
	handoff-spef-selftest

signoff:
	@failed=""; \
	echo "signoff: signoff-bank and top-eco-final side by side"; \
	$(MAKE) --no-print-directory -k -j2 signoff-bank top-eco-final || failed=" signoff-bank/top-eco-final"; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "signoff: failed:$$failed"; \
		for step in $$failed; do \
			if grep -q "^own:$$step " signoff/pending; then \
				echo "signoff: $$step failed, a miss that signoff/pending lists with its figures"; \
			else \
				echo "signoff: $$step failed, and signoff/pending does not list it"; \
			fi; \
		done; \
		exit 1; \
	fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps and the two levels passed"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Test command of the README
ci: vectors-check check-vt-selftest units four-state four-state-selftest bench-selftest bench-checks-selftest function-bank function-top flow-ci
	@echo "ci: 11 passed, 0 failed"

clean:
	rm -rf build/*
