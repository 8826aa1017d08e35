# External interface timing budgets

IO_BUDGET_BUILD := $(BUILD)/io_budget
IO_BUDGET_CASE  := tests/cases/io_budget

# Run the budgets on the committed excerpt of a routed run, which must pass,
# and on broken copies of it, each of which must be refused for its reason
.PHONY: io-budget-check io-budget-excerpt
io-budget-check:
	python3 scripts/io_budget_selftest.py $(IO_BUDGET_CASE) $(IO_BUDGET_BUILD)

TEST_TARGETS += io-budget-check

# Write the excerpt again from a routed seed (SEED_DIR holds routed.sdf and
# routed.json)
io-budget-excerpt:
	python3 scripts/io_budget.py --sdf $(SEED_DIR)/routed.sdf --netlist $(SEED_DIR)/routed.json \
	  --label "excerpt source" --excerpt $(IO_BUDGET_CASE)
