# Bolson-CLB build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci units unit-bank unit-ports vectors-check function-bank function-top model clean

# Unit benches of the bank and the port units
unit-bank:
	SIM="$(SIMULATE)" tests/bank/run.sh 8 4

unit-ports:
	SIM="$(SIMULATE)" tests/ports/run.sh

units: unit-bank unit-ports

# Generated vectors agree with the reference model
vectors-check:
	python3 scripts/gen_fpc_vectors.py --check

# Lock, design rules and bench of each level
function-bank:
	signoff run signoff/clb_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/clb_bank.function

function-top:
	signoff run signoff/clb_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/clb_top.function

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Test command of the README
ci: vectors-check units function-bank function-top flow-ci
	@echo "ci: 6 passed, 0 failed"

clean:
	rm -rf build/*
