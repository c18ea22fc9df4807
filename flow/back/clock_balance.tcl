# Clock latency balancing for clk
#
# The tree builder balances each gated branch by chains of delay buffers
# in front of its clock gate, from its own estimate of the branch's
# latency. On run p14's routed database (slow corner, extracted) the
# registers' mean arrival per gated branch ranged from 500 ps (a prefetch
# slice of 2,013 registers) to 703 ps (a crossing branch of 32): the
# builder had put up to fourteen delay buffers in front of short branches,
# and 308 of 1,300 port registers lay more than 62.5 ps from the mean.
#
# The tree is now built without that balancing (-no_insertion_delay), and
# these procedures balance it on the timer's arrivals at the slow corner,
# with placement parasitics and clock wires estimated on M5. The registers
# on one net of the tree form a group, and the target is the latest
# group's mean arrival. Walking the tree from the root, each cell (buffer
# or clock gate) gets a chain of buffers in front of its clock input as
# long as the earliest group below it allows, so that a delay that a
# whole branch needs is paid once, at the branch's top. The chains are
# measured again after each pass.
#
# Probes on run p14's placed database (tree step alone, placement
# parasitics, slow corner; not kept): with the builder's balancing the
# registers arrived from 571 to 775 ps (1st to 99th percentile); built
# without it, leaves split and balanced here, from 620 to 646 ps, with
# 2,017 chain buffers and 67 split buffers, and the worst clock pin slew
# at 49.9 ps. A tolerance of 12 ps in place of 15 gave 621 to 649 ps with
# 2,338 chain buffers. Over run p14's gated branches, the mean arrival on
# the routed database (extracted) and on the tree stage's database (clock
# wires estimated on M5) differed by 11 ps (standard deviation).

namespace eval clock_balance {
    variable cell BUFx4_ASAP7_75t_L
    variable prefix clkbal_
    variable count 0
    variable split_prefix clksplit_
    variable split_count 0
}

# The clock input of a clock tree cell: A for buffers, CLK for gates
proc clock_balance::input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc clock_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_balance::is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# A clock buffer named name, fed from net source and placed at (x, y) in
# database units, driving a new clock net named after it; returns the
# buffer
proc clock_balance::new_buffer {block master name net_name source x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Put n buffers in front of a cell's clock input, beside the cell
proc clock_balance::insert_chain {block head n} {
    variable cell
    variable prefix
    variable count
    set master [[ord::get_db] findMaster $cell]
    set net [$head getNet]
    set location [[$head getInst] getLocation]
    $head disconnect
    for {set i 0} {$i < $n} {incr i} {
        incr count
        set buffer [new_buffer $block $master ${prefix}$count ${prefix}net_$count $net {*}$location]
        set net [[$buffer findITerm Y] getNet]
    }
    $head connect $net
}

# Take up to n of these chains' buffers out from in front of a clock input
proc clock_balance::remove_chain {head n} {
    variable prefix
    set removed 0
    while {$removed < $n} {
        set net [$head getNet]
        set drv [driver $net]
        if {$drv eq "" || ![string match ${prefix}* [[$drv getInst] getName]]} {
            break
        }
        set buffer [$drv getInst]
        set source [[$buffer findITerm A] getNet]
        $head disconnect
        $head connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# The clock tree below a port, as dicts keyed by the cell that drives each
# net ("" for the port): children (tree cells on the net) and pins (the
# register and SRAM clock pins on it).
proc clock_balance::tree {block port} {
    set children [dict create]
    set pins [dict create]
    set queue [list [list "" [$block findNet $port]]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry node net
        dict set children $node {}
        dict set pins $node {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                # An SRAM's clock pin counts as a register's
                if {[[$iterm getMTerm] getName] eq "clk"} {
                    dict lappend pins $node "[$inst getName]/clk"
                }
                continue
            }
            if {[is_gate $inst] || ![$master isSequential]} {
                if {$iterm ne [input_pin $inst]} {
                    continue
                }
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set output [$other getNet]
                    }
                }
                if {$output eq ""} {
                    continue
                }
                dict lappend children $node [$inst getName]
                lappend queue [list [$inst getName] $output]
            } elseif {[$iterm isClocked]} {
                dict lappend pins $node "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $children $pins]
}

# Mean arrival (ps, latest over the corners) of each net's registers
proc clock_balance::means {pins} {
    set means [dict create]
    dict for {node names} $pins {
        if {[llength $names] == 0} {
            continue
        }
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
        }
        dict set means $node [expr {$sum / [llength $names]}]
    }
    return $means
}

# The least and the most delay that the groups below a cell still need
proc clock_balance::needs {node children means target} {
    set low 1e9
    set high -1e9
    if {[dict exists $means $node]} {
        set low [expr {$target - [dict get $means $node]}]
        set high $low
    }
    foreach child [dict get $children $node] {
        lassign [needs $child $children $means $target] child_low child_high
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    dict set ::clock_balance::need $node [list $low $high]
    return [list $low $high]
}

# Walk down the tree; applied is the delay already added above
proc clock_balance::place {block node children applied unit tolerance} {
    variable need
    variable changes
    lassign [dict get $need $node] low high
    if {$node ne "" && $low < 1e8} {
        set head [input_pin [$block findInst $node]]
        set missing [expr {$low - $applied}]
        set over [expr {$high - $applied}]
        if {$missing > $tolerance + $unit / 2.0} {
            set n [expr {int(round(($missing - $tolerance / 2.0) / $unit))}]
            insert_chain $block $head $n
            set applied [expr {$applied + $n * $unit}]
            incr changes $n
        } elseif {$over < -$unit / 2.0} {
            set n [remove_chain $head [expr {int(round(-$over / $unit))}]]
            set applied [expr {$applied - $n * $unit}]
            incr changes $n
        }
    }
    # Registers that share a net with a later branch: they go behind a
    # chain of their own
    variable own
    variable groups
    if {[dict exists $own $node] && [llength [dict get $children $node]] > 0} {
        set missing [expr {[dict get $own $node] - $applied}]
        if {$missing > $tolerance + $unit / 2.0} {
            set n [expr {int(round(($missing - $tolerance / 2.0) / $unit))}]
            move_behind_chain $block [dict get $groups $node] $n
            incr changes $n
        }
    }
    foreach child [dict get $children $node] {
        place $block $child $children $applied $unit $tolerance
    }
}

# Move register clock pins (names) from their net to the end of a new
# chain of n buffers that the net drives, placed at the registers' middle.
# The last buffer, which drives the registers, is the tree's own cell.
proc clock_balance::move_behind_chain {block names n} {
    variable cell
    variable prefix
    variable count
    set db [ord::get_db]
    set iterms {}
    set sum_x 0
    set sum_y 0
    foreach name $names {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        lappend iterms [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set net [[lindex $iterms 0] getNet]
    for {set i 0} {$i < $n} {incr i} {
        incr count
        set master [$db findMaster [expr {$i == $n - 1 ? "BUFx12_ASAP7_75t_L" : $cell}]]
        set buffer [new_buffer $block $master ${prefix}$count ${prefix}net_$count $net $x $y]
        set net [[$buffer findITerm Y] getNet]
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Hang the registers that lie far from their leaf buffer on the nearest
# leaf of their own gated branch
# Run p17's builder hung one register of a scoreboard entry on a leaf
# buffer 125.8 um away (u_scoreboard.g_entry[37].u_entry.wait_q[25]), while
# the register next to it in the scan chain had a leaf beside it. The
# placement estimate with clock wires on M5 read that wire as short; routed
# and extracted, it put the register's clock 100 ps later than the rest of
# its entry at SS (730.3 against 621.5 to 634.7 ps), 252 ps of slew on the
# split buffer in front of it at FF, and -16.3 ps of hold at FF on its scan
# input. A register more than limit um from its leaf buffer moves to the
# nearest leaf (a tree cell that drives registers) below the same clock
# gate, or below the port if no gate is above it, where that leaf is
# closer by a third at least. SRAM clock pins stay where the SRAM hookup
# put them.
proc clock_balance::reattach_far {block port limit} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {$limit * $units}]
    lassign [tree $block $port] children pins
    set parent [dict create]
    dict for {node kids} $children {
        foreach kid $kids {
            dict set parent $kid $node
        }
    }
    # The leaves of each branch, with their drivers' centres
    set leaves [dict create]
    set branch_of [dict create]
    set centre [dict create]
    dict for {node names} $pins {
        if {$node eq "" || [llength $names] == 0} {
            continue
        }
        set top [dict get $parent $node]
        while {$top ne "" && ![is_gate [$block findInst $top]]} {
            set top [dict get $parent $top]
        }
        set box [[$block findInst $node] getBBox]
        dict set centre $node [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend leaves $top $node
        dict set branch_of $node $top
    }
    set moved 0
    set far 0
    set worst 0.0
    dict for {node names} $pins {
        if {![dict exists $branch_of $node]} {
            continue
        }
        lassign [dict get $centre $node] node_x node_y
        foreach name $names {
            set cut [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
            if {$distance <= $reach} {
                continue
            }
            incr far
            set worst [expr {max($worst, $distance / double($units))}]
            set best ""
            set best_distance $distance
            foreach leaf [dict get $leaves [dict get $branch_of $node]] {
                lassign [dict get $centre $leaf] leaf_x leaf_y
                set d [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$d < $best_distance} {
                    set best $leaf
                    set best_distance $d
                }
            }
            if {$best eq "" || $best_distance > 2 * $distance / 3} {
                puts [format "Clock pin %s stays %.1f um from its leaf %s" $name \
                    [expr {$distance / double($units)}] $node]
                continue
            }
            set target [[clock_balance::output_pin [$block findInst $best]] getNet]
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
            $iterm disconnect
            $iterm connect $target
            incr moved
            puts [format "Clock pin %s moved from %s (%.1f um) to %s (%.1f um)" $name $node \
                [expr {$distance / double($units)}] $best [expr {$best_distance / double($units)}]]
        }
    }
    puts [format "Clock pins of %s over %.1f um from their leaf: %d (worst %.1f um), %d moved" \
        $port $limit $far $worst $moved]
    return $moved
}

# Hang clock pins behind new buffers on a net, a buffer for each cluster
# Items are lists of an iterm and its x and y in database units, with
# anything after them kept. A cluster is the items within radius um of the
# lowest-left one left; its buffer stands at their middle. Returns a list
# of each buffer with its cluster's items.
proc clock_balance::hang_clusters {block source items radius} {
    variable split_prefix
    variable split_count
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set reach [expr {int($radius * [$block getDbUnitsPerMicron])}]
    set hung {}
    while {[llength $items] > 0} {
        set items [lsort -integer -command {apply {{a b} {
            expr {([lindex $a 1] + [lindex $a 2]) - ([lindex $b 1] + [lindex $b 2])}}}} $items]
        lassign [lindex $items 0] seed seed_x seed_y
        set cluster {}
        set rest {}
        foreach item $items {
            lassign $item iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
                lappend cluster $item
            } else {
                lappend rest $item
            }
        }
        set items $rest
        set sum_x 0
        set sum_y 0
        foreach item $cluster {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        incr split_count
        set buffer [new_buffer $block $master ${split_prefix}$split_count ${split_prefix}net_$split_count \
            $source [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        set output [[$buffer findITerm Y] getNet]
        foreach item $cluster {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        lappend hung [list $buffer $cluster]
    }
    return $hung
}

# Hang the registers that stay far from their leaf behind a buffer of
# their own
# reattach_far leaves a register on its leaf where its branch has no
# nearer leaf. In run p29 two crossing registers,
# u_crossing.job_count_q[13] and [11], stayed 70.1 and 67.9 um from the
# leaf of their gated branch (32 registers), the placement estimate read
# their clock pins under the split limit of split_leaves, and routed and
# extracted they read 61.7 and 61.5 ps of clock slew at TT against 60.
# The same run's registers that stayed 47.3 to 62.7 um from their leaf
# read under 50 ps there. Each register more than limit um from the
# driver of its net now goes, with the far registers of that net within
# radius um of it, behind a new buffer at their middle. The buffer hangs
# on the net that feeds the leaf buffer, beside it, so that the far
# registers keep the leaf's level and the rest of the net is untouched;
# where the leaf is a clock gate it hangs on the gate's own net, one
# level down, and the balancing after this gives the gate's other
# registers a chain to match. Run p31 split whole nets instead, at 30 um:
# that put 28 buffers and a level more in front of every register of 13
# leaf nets.
proc clock_balance::hang_far {block port limit radius} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {$limit * $units}]
    lassign [tree $block $port] children pins
    set registers 0
    set buffers 0
    dict for {node names} $pins {
        if {$node eq ""} {
            continue
        }
        set leaf [$block findInst $node]
        set box [$leaf getBBox]
        set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set items {}
        foreach name $names {
            set cut [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
                lappend items [list [$inst findITerm [string range $name [expr {$cut + 1}] end]] $x $y $name]
            }
        }
        if {[llength $items] == 0} {
            continue
        }
        # The net that the new buffers hang on
        if {[is_gate $leaf]} {
            set source [[output_pin $leaf] getNet]
        } else {
            set source [[input_pin $leaf] getNet]
        }
        foreach hung [hang_clusters $block $source $items $radius] {
            lassign $hung buffer cluster
            lassign [$buffer getLocation] x y
            foreach item $cluster {
                incr registers
                puts [format "Clock pin %s, %.1f um from its leaf %s, hangs on %s at (%.1f, %.1f) um on net %s" \
                    [lindex $item 3] [expr {(abs([lindex $item 1] - $leaf_x) + abs([lindex $item 2] - $leaf_y)) / double($units)}] \
                    $node [$buffer getName] [expr {$x / double($units)}] [expr {$y / double($units)}] [$source getName]]
            }
            incr buffers
        }
    }
    puts [format "Clock pins of %s over %.1f um from their leaf: %d, behind %d buffers of their own" \
        $port $limit $registers $buffers]
    return $buffers
}

# The output pin of a clock tree cell
proc clock_balance::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Split the clock nets whose registers lie far apart
# Where the builder hung registers that lie far apart on one leaf (run
# p14: a scoreboard entry's leaf buffer drove 8 registers over 84.8 by
# 72.1 um, and its wire put 159.7 ps of slew on a clock pin at the typical
# corner, against 60), every register of a net with a slow clock pin goes
# behind a new buffer at the middle of its cluster: a cluster is the
# registers within radius um of the lowest-left one left. The balancing
# after this pays for the added level.
proc clock_balance::split_leaves {block port limit radius} {
    estimate_parasitics -placement
    lassign [tree $block $port] children pins
    set nets 0
    set buffers 0
    set worst_seen 0
    dict for {node names} $pins {
        if {$node eq "" || [llength $names] < 2} {
            continue
        }
        set worst 0
        foreach name $names {
            set slew [get_property [get_pins $name] slew_max_rise]
            set worst [expr {max($worst, $slew)}]
        }
        set worst_seen [expr {max($worst_seen, $worst)}]
        if {$worst <= $limit} {
            continue
        }
        set items {}
        foreach name $names {
            set cut [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
            set box [$inst getBBox]
            lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set net [[lindex $items 0 0] getNet]
        incr buffers [llength [hang_clusters $block $net $items $radius]]
        incr nets
    }
    puts [format "Clock nets of %s split: %d (worst clock pin slew before %.1f ps, limit %.1f), %d buffers" \
        $port $nets $worst_seen $limit $buffers]
    return $buffers
}

# Balance the groups below one clock port. unit is one buffer's delay in
# ps, measured again after each pass; tolerance is how far below the
# target a group may stay. Returns the number of buffers in the chains.
proc clock_balance::run {block port {unit 26.0} {tolerance 15.0} {passes 4}} {
    variable prefix
    variable changes
    set target ""
    set last_count 0
    set last_spread ""
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        lassign [tree $block $port] children pins
        set means [means $pins]
        set values [lsort -real [dict values $means]]
        set low [lindex $values 0]
        set high [lindex $values end]
        # The target is the latest group of the first pass; it stays, so
        # that a chain that overshoots is shortened, not followed
        if {$target eq ""} {
            set target $high
        }
        set chains 0
        foreach inst [$block getInsts] {
            if {[string match ${prefix}* [$inst getName]]} {
                incr chains
            }
        }
        puts [format "Clock balance %s pass %d: %d groups, mean arrival %.1f to %.1f ps, target %.1f ps, %d chain buffers" \
            $port $pass [dict size $means] $low $high $target $chains]
        variable need [dict create]
        needs "" $children $means $target
        variable own [dict create]
        variable groups $pins
        dict for {node mean} $means {
            dict set own $node [expr {$target - $mean}]
        }
        set changes 0
        place $block "" $children 0.0 $unit $tolerance
        puts "Clock balance $port pass $pass: $changes buffers added or taken out"
        if {$changes == 0} {
            break
        }
        detailed_placement
    }
    estimate_parasitics -placement
    lassign [tree $block $port] children pins
    set values [lsort -real [dict values [means $pins]]]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            incr total
        }
    }
    set worst 0
    dict for {node names} $pins {
        foreach name $names {
            set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
        }
    }
    puts [format "Clock balance %s: group means %.1f to %.1f ps, %d chain buffers, worst clock pin slew %.1f ps" \
        $port [lindex $values 0] [lindex $values end] $total $worst]
    return $total
}
