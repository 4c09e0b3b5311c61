# Slice budget for chip integration

.PHONY: budget check-budget-fail

# Write the slice clock latency, the slice clock pin arrivals and the port budgets to build/views/fdb_budget.txt
BUDGET_FILE ?= build/views/fdb_budget.txt
BUDGET_WORK ?= build/budget
budget:
	FLAT_TOP_OUT=$(SCRIPTS_TOP_SIGNOFF) BUDGET_FILE=$(BUDGET_FILE) BUDGET_WORK=$(BUDGET_WORK) scripts/budget.sh

# Run the budget on faulty inputs, which must fail
check-budget-fail:
	tests/check_budget_fails.sh
