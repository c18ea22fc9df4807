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

# Detailed route: M3 keeps off the last track beside the notch's vertical
# edge, where via landings on that track reach into the notch's spacing
export PRE_DETAIL_ROUTE_TCL = flow/route/drt_prepare.tcl

# Detailed route: the flow's default of up to 64 iterations, to no
# violation if it can. The layout is routed once: runs p12 and p13 routed
# every net a second time after a repair on the routed layout, and their
# GDS broke rules that run p11's, routed once, did not (flow/eco).

# No antenna repair after this route: each round routes the design again,
# the kit has no antenna rules for sign-off to judge, and the global route
# stage has already repaired with up to five rounds on the guides.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
