# Flow settings from the clock tree to the GDS

# Clock tree: the SRAM clock pins go on after the tree, and port budgets
# follow the tree, so timing is repaired after the constraints are read
# again in the stage's own hook
export PRE_CTS_TCL = flow/back/cts_prepare.tcl
export POST_CTS_TCL = flow/back/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Build the tree without its non-default rule
# With the rule, the root nets that cross the notch's inner corner held
# global route there for 29 extra iterations and routed entry clock nets far
# out of their way (runs p7 and p8). Without it, the overflow went in 8
# iterations (runs p9 and p10). CTS_ARGS replaces the stock arguments, so
# they are repeated here.
#
# -no_insertion_delay: the builder does not balance the gated branches
# with its own delay buffers; flow/back/clock_balance.tcl balances them
# after the tree is built (run p14: up to fourteen delay buffers in front
# of short branches, and a spread of 200 ps between branches)
#
# -dont_use_dummy_load: the builder hangs no dummy loads on its leaves.
# They served its own balancing, which the flow does not use. Run p27's
# tree had 2,839 of them (INVx4, SLVT), which the clock buffer moves in
# flow/back/cts_repair.tcl leave where the builder put them: one lay
# 68 um from its leaf buffer across an SRAM, its routed wire ran 155 um,
# and it put 78.93 ps of clock slew at TT on the entry registers of the
# same leaf, against 60 (sign-off of run p27).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none -no_insertion_delay -dont_use_dummy_load

# Final report
export PRE_FINAL_REPORT_TCL = flow/back/final_prepare.tcl

# The stock metrics reports took 11 minutes a stage at this size; each
# stage's own hook writes the reports that the runs use
export SKIP_REPORT_METRICS = 1

# Routing and the final stages
include flow/route.mk
