# Flat timing of the routed top with its four banks

FLAT_BUILD := build/flat
FLAT_SCRIPT := scripts/flat_timing/flat_timing.tcl
FLAT_SELFTEST := $(FLAT_BUILD)/selftest

# One session: $(call flat_session,MODE,CORNER,LOG[,VARIABLES]). Settings
# from the caller's environment are cleared, so that a session always times
# the project's own files unless the fourth argument names others.
FLAT_CLEARED := FLAT_DEVELOPMENT= FLAT_TOP_NETLIST= FLAT_TOP_SPEF= FLAT_BANK_NETLIST= FLAT_BANK_SPEF= FLAT_SDC=
flat_session = $(FLAT_CLEARED) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT_DIR=$(FLAT_BUILD) $(4) $(PLACE_ROUTE) -exit -no_splash $(FLAT_SCRIPT) > $(3) 2>&1

.PHONY: flat-timing flat-timing-selftest

# Every mode at both corners. A session passes only with its PASS line, and
# all four run before the target fails.
flat-timing: $(FLAT_SCRIPT)
	mkdir -p $(FLAT_BUILD)
	@status=0; \
	for session in func:slow func:fast shift:slow shift:fast; do \
		mode=$${session%:*}; corner=$${session#*:}; log=$(FLAT_BUILD)/$${mode}_$${corner}.log; \
		echo "flat timing: $$mode $$corner"; \
		$(call flat_session,$$mode,$$corner,$$log) || status=1; \
		grep -h "^FAIL \|^flat: PASS\|^flat: FAIL" $$log; \
		grep -q "^flat: PASS $$mode $$corner$$" $$log || status=1; \
	done; \
	grep -hs . $(FLAT_BUILD)/func_slow.summary $(FLAT_BUILD)/func_fast.summary $(FLAT_BUILD)/shift_slow.summary $(FLAT_BUILD)/shift_fast.summary > $(FLAT_BUILD)/summary.txt || status=1; \
	exit $$status

# Two bad inputs that the check must refuse: the bank's parasitics without the
# nets of its clock root, and the top's constraints with clk cut to 600 ps
flat-timing-selftest: $(FLAT_SCRIPT) tests/cases/flat_timing_bad_inputs.py
	mkdir -p $(FLAT_SELFTEST)
	python3 tests/cases/flat_timing_bad_inputs.py spef build/clb_bank/final/clb_bank.spef $(FLAT_SELFTEST)/clb_bank_cut.spef clkbuf_0_clk
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/spef.log,FLAT_BANK_SPEF=$(FLAT_SELFTEST)/clb_bank_cut.spef FLAT_OUT_DIR=$(FLAT_SELFTEST)/spef); then \
		echo "selftest: bank parasitics without the clock root passed"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers of u_bank[0-3] without parasitics" $(FLAT_SELFTEST)/spef.log || { \
		echo "selftest: the cut parasitics failed for another reason"; tail -20 $(FLAT_SELFTEST)/spef.log; exit 1; }
	@echo "selftest: the cut bank parasitics were refused"
	python3 tests/cases/flat_timing_bad_inputs.py sdc constraints/clb_top.sdc $(FLAT_SELFTEST)/clb_top_600.sdc 600
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/sdc.log,FLAT_SDC=$(FLAT_SELFTEST)/clb_top_600.sdc FLAT_OUT_DIR=$(FLAT_SELFTEST)/sdc); then \
		echo "selftest: clk at 600 ps passed"; exit 1; fi
	@grep "^FAIL \(bank\|crossing\|top\) setup: worst slack" $(FLAT_SELFTEST)/sdc.log || { \
		echo "selftest: the short period failed for another reason"; tail -20 $(FLAT_SELFTEST)/sdc.log; exit 1; }
	@echo "selftest: the short period was refused"
