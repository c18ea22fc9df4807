# SLVT share of the standard cells

# Limit of the specification, in percent of the standard cells
set slvt_limit_pct 32.0

if {![info exists ::env(SLVT_DB)]} {
    puts "SLVT CHECK FAILED: SLVT_DB names no database"
    exit 1
}
set database $::env(SLVT_DB)
if {![file readable $database]} {
    puts "SLVT CHECK FAILED: $database is missing"
    exit 1
}
puts "Counting threshold flavours in $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "SLVT CHECK FAILED: $database holds no design"
    exit 1
}

# Count standard cells by flavour
# Fill, decap and taps are left out, as signoff counts its placed cells. They
# are physical cells of the flow's first flavour that hold no logic, and
# their number follows the free area and the rows, so counting them would
# lower the share without any change of the logic.
set flavours [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
        continue
    }
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name, $type)"
        continue
    }
    dict incr flavours $flavour
}
if {[llength $unknown]} {
    puts "SLVT CHECK FAILED: [llength $unknown] instances are neither macros nor ASAP7 standard cells: [lrange $unknown 0 4]"
    exit 1
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
if {$cells == 0} {
    puts "SLVT CHECK FAILED: no standard cell found"
    exit 1
}

# Report the split and the verdict
puts [format "%-12s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set count [dict get $flavours $flavour]
    puts [format "%-12s %8d %7.2f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-12s %8d" "counted" $cells]
puts [format "%-12s %8d" "fill, taps" $physical]
puts [format "%-12s %8d" "macros" $macros]
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $slvt_limit_pct} {
    puts [format "SLVT CHECK FAILED: %.2f%% of the standard cells are SLVT, above %.0f%%" $share $slvt_limit_pct]
    exit 1
}
puts [format "SLVT CHECK PASSED: %.2f%% of the standard cells are SLVT, at most %.0f%%" $share $slvt_limit_pct]
