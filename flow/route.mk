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

# Detailed route: iteration 0 only. The repair stage after it (flow/eco)
# extracts this layout, repairs on it and then routes every signal net again
# from its guides, so this route serves only the extraction. At this size
# one iteration took 98 minutes in run p3; in run p12 the repair stage's own
# route took 23 minutes for iteration 0 and 32 for iterations 1 and 2, which
# a cap at iteration 0 saves here. The database that this gives has the
# violations of a first iteration (49,685 in run p12's repair stage).
export DETAILED_ROUTE_END_ITERATION = 1

# No antenna repair after this route: each round routes the design again,
# and the repair stage checks and repairs antennas after its own route. The
# global route stage has already repaired with up to five rounds on the
# guides.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
