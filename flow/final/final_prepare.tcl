# Final report preparation

# The grid layers' resistance, as before
source flow/back/final_prepare.tcl

# Keep the notch's obstructions
# The L-shaped core leaves the notch covered by system-reserved obstructions
# on every layer (30 in run p11, all from (143.1, 143.1) to (286.2, 286.2)
# um). The flow's final report deletes every obstruction before it writes
# the DEF, and the database refuses to delete these (ODB-1111), which
# stopped run p11's final stage. Only obstructions that are not
# system-reserved are deleted now.
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    ::odb::dbObstruction_destroy_any $obstruction
}

# Mend the last setup and hold misses of the routed layout by threshold
# voltage swaps, before the stage writes the final database
source flow/final/vt_swap.tcl
