# Abstract read-back check

set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}
proc stop {text} {
    puts "ABSTRACT CHECK FAILED: $text"
    exit 1
}

# Read the kit's technology and the abstract into a fresh database
foreach name {ABSTRACT_TECH_LEF ABSTRACT_LEF ABSTRACT_DB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "$name names no readable file"
    }
}
if {[catch {read_lef -tech $::env(ABSTRACT_TECH_LEF)} message]} {
    stop "the technology LEF does not read: $message"
}
if {[catch {read_lef -library $::env(ABSTRACT_LEF)} message]} {
    stop "the abstract does not read: $message"
}
set tech [[ord::get_db] getTech]
set units [expr {double([$tech getDbUnitsPerMicron])}]
puts "      read $::env(ABSTRACT_LEF) with $::env(ABSTRACT_TECH_LEF)"

# Read the database that the abstract stands for, apart
set layout [odb::dbDatabase_create]
if {[catch {odb::read_db $layout $::env(ABSTRACT_DB)} message]} {
    stop "the database does not read: $message"
}
set block [[$layout getChip] getBlock]
set design [$block getName]
if {[$layout getDbuPerMicron] != [$tech getDbUnitsPerMicron]} {
    stop "the database counts [$layout getDbuPerMicron] units a micron, the technology [$tech getDbUnitsPerMicron]"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    stop "the abstract holds no macro $design"
}
puts "      compared with $::env(ABSTRACT_DB)"

# Hold the size and class to the die
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "size [expr {[$master getWidth] / $units}] by [expr {[$master getHeight] / $units}] um, die [expr {[$die dx] / $units}] by [expr {[$die dy] / $units}] um"
}

# Find the L and its six edges
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
if {[llength $corners] != 6} {
    stop "the die has [llength $corners] vertices, not the six of an L"
}
set edges {}
for {set i 0} {$i < 6} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % 6}]] x1 y1
    lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
set xs [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set outline [odb::orSet \
    [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [lindex $ys 1]] \
    [odb::newSetFromRect [$die xMin] [lindex $ys 1] [lindex $xs 1] [$die yMax]]]
proc area {set} {
    set total 0.0
    foreach rect [odb::getRectangles $set] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return $total
}
set outline_area [area $outline]

# Collect the abstract's pin shapes
proc shapes_of {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Hold every signal pin to its port: direction, layer and place
set signals 0
set checked {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no pin"
        continue
    }
    lappend checked $name
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [shapes_of $mterm]
    if {$shapes ne [lsort $expected]} {
        fail "pin $name has shapes {$shapes}, the port {[lsort $expected]}"
        continue
    }

    # A pin touches one edge, on a layer that routes across it
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set direction [[$tech findLayer $layer] getDirection]
        set touched 0
        foreach edge $edges {
            lassign $edge ex0 ey0 ex1 ey1
            if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} {
                set touched [expr {$direction eq "HORIZONTAL" ? 1 : -1}]
            } elseif {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} {
                set touched [expr {$direction eq "VERTICAL" ? 1 : -1}]
            } else {
                continue
            }
            set touched_edge $edge
            lassign $edge ex0_touched ey0_touched ex1_touched ey1_touched
            break
        }
        if {$touched != 0} {
            lappend on_edge($touched_edge) [list $name $layer [expr {$ex0_touched == $ex1_touched ? $y0 : $x0}]]
        }
        if {$touched == 0} {
            fail "pin $name on $layer at ([expr {$x0 / $units}], [expr {$y0 / $units}]) lies on no edge of the outline"
        } elseif {$touched < 0} {
            fail "pin $name is on $layer, which runs along its edge"
        }
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
if {[llength $extra]} {
    fail "[llength $extra] pins are no port of the database: [lrange $extra 0 4]"
}
puts "      [llength $checked] of $signals signal pins found"

# Summarize the pins of each edge
foreach edge [lsort [array names on_edge]] {
    lassign $edge ex0 ey0 ex1 ey1
    set pins [lsort -integer -index 2 $on_edge($edge)]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set groups {}
    foreach pin $pins {
        regsub {\[.*} [lindex $pin 0] {} group
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    puts [format "      edge (%.2f, %.2f) to (%.2f, %.2f): %d pins on %s from %.2f to %.2f um: %s" \
        [expr {$ex0 / $units}] [expr {$ey0 / $units}] [expr {$ex1 / $units}] [expr {$ey1 / $units}] \
        [llength $pins] [join $layers ,] [expr {[lindex $pins 0 2] / $units}] [expr {[lindex $pins end 2] / $units}] \
        [join $groups { }]]
}

# Hold the supply pins to the M9 straps of their nets
foreach supply {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        fail "no supply pin $supply"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        fail "pin $supply is used as [$mterm getSigType], not $use"
    }
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes [shapes_of $mterm]
    if {[llength $shapes] == 0} {
        fail "pin $supply has no shape"
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne "M9"} {
            fail "pin $supply has a shape on $layer"
            continue
        }
        set on_strap 0
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            fail "pin $supply at ([expr {$x0 / $units}], [expr {$y0 / $units}]) lies on no M9 strap of its net"
        }
    }
    puts "      $supply: [llength $shapes] shapes on M9 straps"
}

# Hold the obstructions to the L on every metal layer
# Each layer is covered over the L but for the cut-outs around pins on it,
# and nothing is obstructed in the notch.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered [odb::newSetFromRect 0 0 0 0]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $name} continue
        set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set outside [area [odb::subtractSet $covered $outline]]
    if {$outside > 0} {
        fail "$name is obstructed over [format %.1f [expr {$outside / $units / $units}]] um2 outside the L"
    }
    set open [expr {$outline_area - [area [odb::andSet $covered $outline]]}]
    set spacing [[$tech findLayer $name] getSpacing]
    set holes [odb::newSetFromRect 0 0 0 0]
    foreach mterm [$master getMTerms] {
        foreach shape [shapes_of $mterm] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $name} continue
            set holes [odb::orSet $holes [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
        }
    }
    set allowed [area [odb::andSet $holes $outline]]
    if {$open > $allowed + 0.5} {
        fail "$name leaves [format %.2f [expr {$open / $units / $units}]] um2 of the L open, the pins' cut-outs [format %.2f [expr {$allowed / $units / $units}]] um2"
    }
    puts [format "      %s obstructed over %.1f%% of the L" $name [expr {100.0 * ($outline_area - $open) / $outline_area}]]
}

if {$failures > 0} {
    puts "ABSTRACT CHECK FAILED: $failures faults in $::env(ABSTRACT_LEF)"
    exit 1
}
puts "ABSTRACT CHECK PASSED: $design is an L of [expr {[$die dx] / $units}] um with $signals signal pins on its edges, supply pins on M9 and obstructions over the L"
