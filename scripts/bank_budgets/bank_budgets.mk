# Slack of the bank against its budgets by pin group

BUDGETS_OUT := build/bank_budgets

.PHONY: bank-budget-groups bank-budget-groups-selftest bank-budget-groups-hold-selftest

# Every group of the ECO'd bank in both modes, setup and hold at both corners
# on its extraction
bank-budget-groups: scripts/bank_budgets/group_slack.tcl constraints/clb_bank_budgets.toml constraints/port_budgets.tcl
	mkdir -p $(BUDGETS_OUT)
	$(call layout_stage,scripts/bank_budgets/group_slack.tcl,$(BUDGETS_OUT)/group_slack.log)
	@grep -h "^budgets: " $(BUDGETS_OUT)/group_slack.log
	@grep -q "^budgets: PASS" $(BUDGETS_OUT)/group_slack.log

# A budget file that leaves the bank 179 ps for return data, which the check
# must refuse at the slow corner and for nothing else. The hold case runs first.
bank-budget-groups-selftest: scripts/bank_budgets/group_slack.tcl constraints/clb_bank_budgets.toml constraints/port_budgets.tcl bank-budget-groups-hold-selftest
	mkdir -p $(BUDGETS_OUT)/selftest
	sed '/^name = "ret_data\*"/,/^output_ns/s/^output_ns = \[0.0, [0-9.]*\]/output_ns = [0.0, 0.7]/' constraints/clb_bank_budgets.toml > $(BUDGETS_OUT)/selftest/budgets.toml
	@if cmp -s constraints/clb_bank_budgets.toml $(BUDGETS_OUT)/selftest/budgets.toml; then \
		echo "selftest: the edit left the budget file unchanged"; exit 1; fi
	@echo "selftest: return data at 700 ps"
	@if BUDGET_FILE=$(BUDGETS_OUT)/selftest/budgets.toml LAYOUT_HOOKS=tools/layout_hooks.tcl $(PLACE_ROUTE) -exit -no_splash scripts/bank_budgets/group_slack.tcl > $(BUDGETS_OUT)/selftest/group_slack.log 2>&1; then \
		echo "selftest: return data at 700 ps passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BUDGETS_OUT)/selftest/group_slack.log "^budgets: FAIL return data  *func  *slow  *setup " "the budget file"
	@if grep "^budgets: FAIL" $(BUDGETS_OUT)/selftest/group_slack.log | grep -v "^budgets: FAIL return data  *func  *slow  *setup "; then \
		echo "selftest: the budget file failed on other lines too"; exit 1; fi
	@echo "selftest: return data at 700 ps was refused"

# A budget file in which the credit's receiver needs the output held 300 ps
# past the mean clock arrival, which the check must refuse on the credit's
# hold lines alone
bank-budget-groups-hold-selftest: scripts/bank_budgets/group_slack.tcl constraints/clb_bank_budgets.toml constraints/port_budgets.tcl
	mkdir -p $(BUDGETS_OUT)/hold_selftest
	sed '/^name = "cmd_credit"/,/^output_ns/s/^output_ns = \[0.0, \([0-9.]*\)\]/output_ns = [-0.3, \1]/' constraints/clb_bank_budgets.toml > $(BUDGETS_OUT)/hold_selftest/budgets.toml
	@if cmp -s constraints/clb_bank_budgets.toml $(BUDGETS_OUT)/hold_selftest/budgets.toml; then \
		echo "selftest: the edit left the budget file unchanged"; exit 1; fi
	@echo "selftest: credit held 300 ps"
	@if BUDGET_FILE=$(BUDGETS_OUT)/hold_selftest/budgets.toml LAYOUT_HOOKS=tools/layout_hooks.tcl $(PLACE_ROUTE) -exit -no_splash scripts/bank_budgets/group_slack.tcl > $(BUDGETS_OUT)/hold_selftest/group_slack.log 2>&1; then \
		echo "selftest: credit held 300 ps passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BUDGETS_OUT)/hold_selftest/group_slack.log "^budgets: FAIL credit  *func  *[a-z]*  *hold  *output  *-300 ps  slack " "the budget file"
	@if grep "^budgets: FAIL" $(BUDGETS_OUT)/hold_selftest/group_slack.log | grep -v "^budgets: FAIL credit  *func  *[a-z]*  *hold "; then \
		echo "selftest: the budget file failed on other lines too"; exit 1; fi
	@echo "selftest: credit held 300 ps was refused"
