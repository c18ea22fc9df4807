# Flow settings from global routing to the GDS

# Global route: the stock repair after global routing is replaced by the
# stage's own hook, which repairs setup only
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/route/grt_repair.tcl

# Clock nets keep off M2 and M3
export PRE_GLOBAL_ROUTE_TCL = flow/route/grt_prepare.tcl
