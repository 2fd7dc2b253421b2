# Slack of the bank against its budgets by pin group

BUDGETS_OUT := build/bank_budgets

.PHONY: bank-budget-groups bank-budget-groups-selftest

# Every group of the ECO'd bank, at the slow corner on its extraction
bank-budget-groups: scripts/bank_budgets/group_slack.tcl constraints/clb_bank_budgets.toml
	mkdir -p $(BUDGETS_OUT)
	$(call layout_stage,scripts/bank_budgets/group_slack.tcl,$(BUDGETS_OUT)/group_slack.log)
	@grep -h "^budgets: " $(BUDGETS_OUT)/group_slack.log
	@grep -q "^budgets: PASS" $(BUDGETS_OUT)/group_slack.log

# A budget file that leaves the bank 179 ps for return data, which the check
# must refuse
bank-budget-groups-selftest: scripts/bank_budgets/group_slack.tcl constraints/clb_bank_budgets.toml
	mkdir -p $(BUDGETS_OUT)/selftest
	sed '/^name = "ret_data\*"/,/^output_ns/s/^output_ns = \[0.0, [0-9.]*\]/output_ns = [0.0, 0.7]/' constraints/clb_bank_budgets.toml > $(BUDGETS_OUT)/selftest/budgets.toml
	@if cmp -s constraints/clb_bank_budgets.toml $(BUDGETS_OUT)/selftest/budgets.toml; then \
		echo "selftest: the edit left the budget file unchanged"; exit 1; fi
	@if BUDGET_FILE=$(BUDGETS_OUT)/selftest/budgets.toml LAYOUT_HOOKS=tools/layout_hooks.tcl $(PLACE_ROUTE) -exit -no_splash scripts/bank_budgets/group_slack.tcl > $(BUDGETS_OUT)/selftest/group_slack.log 2>&1; then \
		echo "selftest: return data at 700 ps passed"; exit 1; fi
	@grep "^budgets: FAIL return data" $(BUDGETS_OUT)/selftest/group_slack.log || { \
		echo "selftest: the budget file failed for another reason"; tail -5 $(BUDGETS_OUT)/selftest/group_slack.log; exit 1; }
	@echo "selftest: return data at 700 ps was refused"
