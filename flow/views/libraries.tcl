# Liberty files of one corner

# Return the kit's Liberty files of a corner (SS, TT or FF), every threshold
# flavor, with the SRAM's typical view, which is its only one
proc corner_libraries {corner} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach flavor {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib*]
            if {[llength $found] != 1} {
                error "found [llength $found] Liberty files of $group $flavor at $corner"
            }
            lappend libraries [lindex $found 0]
        }
    }
    lappend libraries $directory/fakeram_256x64.lib
    return $libraries
}
