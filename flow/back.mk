# Flow settings from the clock tree to the GDS

# Clock tree: port budgets follow the tree, so timing is repaired after the
# constraints are read again in the stage's own hook
export SKIP_CTS_REPAIR_TIMING = 1
