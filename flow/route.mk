# Flow settings from global routing to the GDS

# Global route: the stock repair after global routing is replaced by the
# stage's own hook, which repairs setup only
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/route/grt_repair.tcl

# Clock nets keep off M2 and M3
export PRE_GLOBAL_ROUTE_TCL = flow/route/grt_prepare.tcl

# Global route: more congestion iterations than the stock 30. Run p6's global
# route still had 427 overflowing edges at the notch's inner corner after 21
# of them, when the run was cut off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Detailed route: at most two iterations. At this size one iteration took
# 98 minutes in run p3, so the stock 64 cannot end within a working session,
# and the router saves nothing until it ends. The routed database that this
# gives can still have violations; sign-off then lists them.
export DETAILED_ROUTE_END_ITERATION = 2

# Antenna repair after detailed route: one round. Each round repairs with
# diodes and routes the design again, which at this size costs most of a
# detailed route iteration; the global route stage has already repaired with
# up to five rounds on the guides.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
