# Slack of the routed bank alone against budgets by pin group

.PHONY: bank-budget-groups

# Fails on a missing input or an error of the script. The slack of each group
# is reported and the groups that miss are counted, not failed, while the
# budgets by pin group are not the bank's constraints.
bank-budget-groups:
	mkdir -p build/bank_budgets
	$(call layout_stage,scripts/bank_budgets/group_slack.tcl,build/bank_budgets/group_slack.log)
	@grep -h "^budgets: " build/bank_budgets/group_slack.log
