# Flat timing of the ECO'd top with its four ECO'd banks

FLAT_BUILD := build/flat
FLAT_SCRIPT := scripts/flat_timing/flat_timing.tcl
FLAT_SELFTEST := $(FLAT_BUILD)/selftest

# One session: $(call flat_session,MODE,CORNER,LOG[,VARIABLES[,SCRIPT]]).
# Settings from the caller's environment are cleared, so that a session always
# times the ECO'd layouts unless the fourth argument names other files.
FLAT_BANK_SPEF := $(BANK_ECO)/clb_bank.spef
FLAT_CLEARED := FLAT_DEVELOPMENT= FLAT_SDC= FLAT_BUDGETS= \
	FLAT_TOP_NETLIST=$(TOP_ECO_FINAL)/clb_top.v FLAT_TOP_SPEF=$(TOP_ECO_FINAL)/clb_top.spef \
	FLAT_BANK_NETLIST=$(BANK_ECO)/clb_bank.v FLAT_BANK_SPEF=$(FLAT_BANK_SPEF)
flat_session = $(FLAT_CLEARED) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT_DIR=$(FLAT_BUILD) $(4) $(PLACE_ROUTE) -exit -no_splash $(or $(5),$(FLAT_SCRIPT)) > $(3) 2>&1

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

# Six bad inputs that the check must refuse: the bank's parasitics without
# the nets of its clock root, the top's constraints with clk cut to 600 ps,
# bank budgets that give return data 400 ps, the top's constraints with the
# port budgets of clk counted from its edge, without a reference pin, the
# top's constraints without the 10% derate of the tag SRAMs, and the script
# without its 10% derate of the bank SRAMs. The session on the short period
# must pass the derate check, which every session on good constraints does.
flat-timing-selftest: $(FLAT_SCRIPT) tests/cases/flat_timing_bad_inputs.py
	mkdir -p $(FLAT_SELFTEST)
	python3 tests/cases/flat_timing_bad_inputs.py spef $(FLAT_BANK_SPEF) $(FLAT_SELFTEST)/clb_bank_cut.spef clkbuf_0_clk
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/spef.log,FLAT_BANK_SPEF=$(FLAT_SELFTEST)/clb_bank_cut.spef FLAT_OUT_DIR=$(FLAT_SELFTEST)/spef); then \
		echo "selftest: bank parasitics without the clock root passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/spef.log "^FAIL parasitics: .* drivers of u_bank[0-3] without parasitics" "the cut parasitics"
	@echo "selftest: the cut bank parasitics were refused"
	python3 tests/cases/flat_timing_bad_inputs.py sdc constraints/clb_top.sdc $(FLAT_SELFTEST)/clb_top_600.sdc 600
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/sdc.log,FLAT_SDC=$(FLAT_SELFTEST)/clb_top_600.sdc FLAT_OUT_DIR=$(FLAT_SELFTEST)/sdc); then \
		echo "selftest: clk at 600 ps passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/sdc.log "^FAIL \(bank\|crossing\|top\) setup: worst slack" "the short period"
	@echo "selftest: the short period was refused"
	@grep "^flat: derate: 32 fakeram_256x64, [0-9]* fakeram_256x128 at 10% late and early$$" $(FLAT_SELFTEST)/sdc.log || { \
		echo "selftest: the top's own constraints failed the derate check"; exit 1; }
	sed '/^name = "ret_data\*"/,/^output_ns/s/^output_ns = \[0.0, [0-9.]*\]/output_ns = [0.0, 0.4]/' constraints/clb_bank_budgets.toml > $(FLAT_SELFTEST)/budgets.toml
	@if cmp -s constraints/clb_bank_budgets.toml $(FLAT_SELFTEST)/budgets.toml; then \
		echo "selftest: the edit left the budget file unchanged"; exit 1; fi
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/budgets.log,FLAT_BUDGETS=$(FLAT_SELFTEST)/budgets.toml FLAT_OUT_DIR=$(FLAT_SELFTEST)/budgets); then \
		echo "selftest: return data at 400 ps passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/budgets.log "^FAIL u_bank[0-3] budget: output ret_data\* uses" "the budget file"
	@echo "selftest: return data at 400 ps was refused"
	python3 tests/cases/flat_timing_bad_inputs.py edge constraints/clb_top.sdc $(FLAT_SELFTEST)/clb_top_edge.sdc clk
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/edge.log,FLAT_SDC=$(FLAT_SELFTEST)/clb_top_edge.sdc FLAT_OUT_DIR=$(FLAT_SELFTEST)/edge); then \
		echo "selftest: port budgets from the edge of clk passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/edge.log "^FAIL reference clk: [0-9]* ports do not count their budgets from the top's reference pin (none)" "the budgets from the edge of clk"
	@echo "selftest: port budgets from the edge of clk were refused"
	sed '/^set_timing_derate .*fakeram_256x128/d' constraints/clb_top.sdc > $(FLAT_SELFTEST)/clb_top_tag_5.sdc
	@if cmp -s constraints/clb_top.sdc $(FLAT_SELFTEST)/clb_top_tag_5.sdc; then \
		echo "selftest: the edit left the top's constraints unchanged"; exit 1; fi
	@if $(call flat_session,func,slow,$(FLAT_SELFTEST)/tag_derate.log,FLAT_SDC=$(FLAT_SELFTEST)/clb_top_tag_5.sdc FLAT_OUT_DIR=$(FLAT_SELFTEST)/tag_derate); then \
		echo "selftest: tag SRAMs at 5% passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/tag_derate.log "^FAIL derate: [0-9]* instances with a typical view only lack 10% of derate, first .* (fakeram_256x128) late 1.050 early 0.950$$" "the tag SRAMs at 5%"
	@echo "selftest: tag SRAMs at 5% were refused"
	sed '/^set_timing_derate .*fakeram_256x64/d' $(FLAT_SCRIPT) > $(FLAT_SELFTEST)/flat_timing_bank_5.tcl
	@if cmp -s $(FLAT_SCRIPT) $(FLAT_SELFTEST)/flat_timing_bank_5.tcl; then \
		echo "selftest: the edit left the script unchanged"; exit 1; fi
	@if $(call flat_session,func,fast,$(FLAT_SELFTEST)/bank_derate.log,FLAT_OUT_DIR=$(FLAT_SELFTEST)/bank_derate,$(FLAT_SELFTEST)/flat_timing_bank_5.tcl); then \
		echo "selftest: bank SRAMs at 5% passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FLAT_SELFTEST)/bank_derate.log "^FAIL derate: 32 instances with a typical view only lack 10% of derate, first u_bank[0-3]/.* (fakeram_256x64) late 1.050 early 0.950$$" "the bank SRAMs at 5%"
	@echo "selftest: bank SRAMs at 5% were refused"

# The clock at the bank pins before routing: flat timing of the netlist of
# the tree with its clock delays, on the parasitics that the clock delay
# stage estimated from its placement by the kit's extraction rules, in both
# modes at both corners. Setup and hold are repaired after the tree, so only
# the clock lines are judged here: the target fails on a clock arrival over
# its limit at any bank's pins, or on a report without that section.
TREE_FLAT := build/flat_tree
TREE_NETLIST := $(TOP_BUILD)/4b_clock_delays.v

.PHONY: tree-clock-check
tree-clock-check: $(TREE_NETLIST) $(FLAT_SCRIPT)
	mkdir -p $(TREE_FLAT)
	@status=0; \
	for session in func:slow func:fast shift:slow shift:fast; do \
		mode=$${session%:*}; corner=$${session#*:}; log=$(TREE_FLAT)/$${mode}_$${corner}.log; \
		echo "tree clock: $$mode $$corner"; \
		$(call flat_session,$$mode,$$corner,$$log,FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(TREE_NETLIST) FLAT_TOP_SPEF=$(TOP_BUILD)/4b_clock_delays_$$corner.spef FLAT_OUT_DIR=$(TREE_FLAT)/$${mode}_$${corner}); \
		report=$(TREE_FLAT)/$${mode}_$${corner}/$${mode}_$${corner}.rpt; \
		grep -q "^Clock arrival across the bank pins" $$report || { echo "tree clock: no bank pin section in $$report"; status=1; continue; }; \
		sed -n '/^Clock arrival across the bank pins/,/^$$/p' $$report | grep "mean late arrival" ; \
		if grep "^FAIL .* clock arrival " $$log; then status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "tree clock: every bank pin group within its limit in both modes at both corners"; fi; \
	exit $$status

# The same check on the tree's parasitics with the net at u_bank1's clock pin
# loaded a thousand times, which it must refuse
.PHONY: tree-clock-check-selftest
tree-clock-check-selftest: $(TREE_NETLIST) $(FLAT_SCRIPT) tests/cases/flat_timing_bad_inputs.py
	mkdir -p $(TREE_FLAT)/selftest
	python3 tests/cases/flat_timing_bad_inputs.py load $(TOP_BUILD)/4b_clock_delays_slow.spef $(TREE_FLAT)/selftest/loaded.spef bank_clock_u_bank1 1000
	@if $(call flat_session,func,slow,$(TREE_FLAT)/selftest/loaded.log,FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(TREE_NETLIST) FLAT_TOP_SPEF=$(TREE_FLAT)/selftest/loaded.spef FLAT_OUT_DIR=$(TREE_FLAT)/selftest/loaded); then \
		echo "selftest: a bank clock pin loaded a thousand times passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(TREE_FLAT)/selftest/loaded.log "^FAIL u_bank1 clock arrival" "the loaded clock pin"
	@echo "selftest: the late bank clock pin was refused"
