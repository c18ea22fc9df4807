# Clock tree preparation

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked far
# from their wrapper registers; each pin joins its wrapper's leaf net after
# the tree is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "Clock pins taken off the tree: [expr {[llength $::sram_clock_nets] / 2}] SRAMs"

# Estimate clock wires on M5
# The platform's clock wire estimate is far above M5's resistance, which
# makes the tree builder insert more levels than the wires need.
set_wire_rc -clock -layer M5

# Place each clock gate at the middle of its loads
# The placer puts a gate between its enable logic and its registers, and
# some gates land far from the registers that they clock: in run p7 the
# root nets of u_crossing.sent_clk, u_register_file.gated_hclk and
# u_scoreboard.registration_clk ran round the notch's inner corner. A gate
# at the mean place of its clock pins gives its branch the shortest tree,
# and the trunk reaches it in the middle of its loads. The enable then runs
# from its flop to the gate, which has most of the cycle: the flop launches
# a cycle ahead of the load.
proc place_gates_at_loads {block} {
    set units [$block getDbUnitsPerMicron]
    set moved 0
    set total 0.0
    set worst 0.0
    set worst_name ""
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        if {$loads == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $loads - [$box getDX] / 2}]
        set y [expr {$sum_y / $loads - [$box getDY] / 2}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($units)}]
        set total [expr {$total + $distance}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
        }
        $inst setLocation $x $y
        incr moved
    }
    puts [format "Clock gates placed at the middle of their loads: %d, moved %.1f um on average, the farthest %.1f um (%s)" \
        $moved [expr {$moved ? $total / $moved : 0}] $worst $worst_name]
}
# Split the gates whose registers lie on both sides of the notch's inner corner
# The registers of such a gate sit partly in the vertical leg above the
# lower leg and partly in the lower leg right of the vertical leg, so the
# tree below the gate runs round the corner, the narrowest part of the L
# (run p7: u_crossing.sent_clk, u_register_file.gated_hclk and
# u_scoreboard.registration_clk). Run p21 placed u_crossing's sent gate at
# the corner, and at global route the wire from its first buffer to a
# buffer 76 um away took 76 ps at FF, so the snapshot registers took their
# clock 87 ps after the counters that they sample, and hold missed by
# 12.8 ps. Each such gate gets a copy on the same clock, enable and scan
# enable for the registers on the far side of the corner's diagonal, and
# each is then placed among its own.
proc split_corner_gates {block} {
    set die [$block getDieArea]
    set corner_x [$die xMin]
    set corner_y [$die yMin]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set x [[$points get $i] getX]
        set y [[$points get $i] getY]
        if {$y == [$die yMax]} {
            set corner_x [expr {max($corner_x, $x)}]
        }
        if {$x == [$die xMax]} {
            set corner_y [expr {max($corner_y, $y)}]
        }
    }
    set split {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        # Loads above the corner's diagonal, and whether any lie in each leg
        set upper {}
        set above 0
        set right 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y > $corner_y} {
                set above 1
            }
            if {$x > $corner_x} {
                set right 1
            }
            if {$y - $corner_y > $x - $corner_x} {
                lappend upper $iterm
            }
        }
        set loads [llength [$net getITerms]]
        if {!$above || !$right || [llength $upper] == 0 || [llength $upper] >= $loads - 1} {
            continue
        }
        set copy [odb::dbInst_create $block $master "[$inst getName]_upper"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "[$net getName]_upper"]
        $output setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $output
        foreach iterm $upper {
            $iterm disconnect
            $iterm connect $output
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend split [$inst getName]
    }
    puts "Clock gates split at the notch's inner corner: [llength $split] ([join $split {, }])"
}
split_corner_gates [ord::get_db_block]

place_gates_at_loads [ord::get_db_block]
detailed_placement
