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
place_gates_at_loads [ord::get_db_block]
detailed_placement
