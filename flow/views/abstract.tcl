# Abstract and netlists of the block

set start [clock seconds]
proc step {text} {
    puts [format "Views %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]
proc microns {value} {
    return [format %.3f [expr {$value / $::units}]]
}
step "read $::env(VIEWS_DB)"

# Find the outline
# The die is drawn as a polygon, the bounding box less its top-right
# quarter. Its points are written as they stand in the database.
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [[$points get $i] getX] [[$points get $i] getY]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}
if {[llength $outline] != 12} {
    error "the die has [expr {[llength $outline] / 2}] vertices, not the six of an L"
}
set die [$block getDieArea]
set lower_y [lindex [lsort -integer -unique [lmap {x y} $outline {set y}]] 1]
set inner_x [lindex [lsort -integer -unique [lmap {x y} $outline {set x}]] 1]
set outline_set [odb::orSet \
    [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] $lower_y] \
    [odb::newSetFromRect [$die xMin] $lower_y $inner_x [$die yMax]]]

# Collect the signal pins, each with its layer and boxes
set signal_pins {}
set clock_ports $::env(VIEWS_CLOCKS)
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "port [$bterm getName] has no pin shape"
    }
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] $boxes]
}
step "[llength $signal_pins] signal pins"

# Find the supply pins under the bumps
# The plan's bump array, as flow/power_sources.tcl places it: a 50 um pitch
# from 25 um, VDD and VSS in a checkerboard, each bump over a 20 um square of
# the M9 straps. The part of each strap under a square is a pin.
set pitch 50.0
set first 25.0
set square 20.0
set core [$block getCoreArea]
foreach supply {VDD VSS} {
    set straps($supply) {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($supply) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps($supply)] == 0} {
        error "$supply has no M9 straps"
    }
    set supply_pins($supply) {}
}
set columns [expr {int(([$core xMax] / $units - $first) / $pitch) + 1}]
set rows [expr {int(([$core yMax] / $units - $first) / $pitch) + 1}]
set half [expr {round($square / 2 * $units)}]
set bumps 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set supply [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(($first + $column * $pitch) * $units)}]
        set y [expr {round(($first + $row * $pitch) * $units)}]
        set found 0
        foreach strap $straps($supply) {
            lassign $strap x0 y0 x1 y1
            if {$x1 < $x - $half || $x0 > $x + $half || $y0 > $y || $y1 < $y} continue
            lappend supply_pins($supply) [list [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] \
                [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]]
            incr found
        }
        if {$found > 0} {
            incr bumps
        }
    }
}
step "$bumps bumps over the grid: [llength $supply_pins(VDD)] VDD and [llength $supply_pins(VSS)] VSS pin shapes on M9"

# Cut each pin out of its layer's obstruction, with the layer's spacing around it
# A router outside the block reaches each signal pin across the outline,
# and each supply pin from above.
set cut_layers {}
foreach pin $signal_pins {
    foreach box [lindex $pin 2] {
        lassign $box layer x0 y0 x1 y1
        lappend cuts($layer) [list $x0 $y0 $x1 $y1]
    }
}
foreach supply {VDD VSS} {
    foreach box $supply_pins($supply) {
        lappend cuts(M9) $box
    }
}

# Obstruct every metal layer over the L
# Signals use M1 to M7 everywhere over the core, and the grid's mesh takes M8
# and M9. The notch stays free for the block beside it.
set obstructions {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    if {![info exists cuts($name)]} {
        lappend obstructions [list $name polygon $outline]
        continue
    }
    set spacing [$layer getSpacing]
    set holes [odb::newSetFromRect 0 0 0 0]
    foreach box $cuts($name) {
        lassign $box x0 y0 x1 y1
        set holes [odb::orSet $holes [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
    set rectangles {}
    foreach rect [odb::getRectangles [odb::subtractSet $outline_set $holes]] {
        lappend rectangles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend obstructions [list $name rectangles $rectangles]
}
step "obstructions on M1 to M9, pins cut out of [lsort [array names cuts]]"

# Write the abstract
set lef [open $::env(VIEWS_LEF) w]
puts $lef "# Abstract of $design, written by flow/views/abstract.tcl from [file tail $::env(VIEWS_DB)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [expr {[$die xMax] - [$die xMin]}]] BY [microns [expr {[$die yMax] - [$die yMin]}]] ;"
foreach pin [lsort -dictionary -index 0 $signal_pins] {
    lassign $pin name direction boxes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT"
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        puts $lef "      LAYER $layer ;"
        puts $lef "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
foreach supply {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $supply"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    foreach box $supply_pins($supply) {
        lassign $box x0 y0 x1 y1
        puts $lef "    PORT"
        puts $lef "      LAYER M9 ;"
        puts $lef "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
        puts $lef "    END"
    }
    puts $lef "  END $supply"
}
puts $lef "  OBS"
foreach obstruction $obstructions {
    lassign $obstruction layer kind shapes
    puts $lef "    LAYER $layer ;"
    if {$kind eq "polygon"} {
        puts $lef "      POLYGON [join [lmap value $shapes {microns $value}]] ;"
    } else {
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            puts $lef "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
        }
    }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
step "wrote $::env(VIEWS_LEF)"

# Write the netlists, with and without the supply pins
# Leave out the masters without a signal pin (fill, decap and tap cells),
# as the flow's final netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_POWER_NETLIST)
step "wrote $::env(VIEWS_NETLIST) and $::env(VIEWS_POWER_NETLIST), without [llength $physical] physical masters"
