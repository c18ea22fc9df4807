# Scan chain stitching

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Return the scan flops that a clock reaches, as odb instances
proc scan_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops along a serpentine over bands of the given height
# Bands run left to right and right to left in turn, so that neighbours in
# the order are neighbours on the die.
proc serpentine {flops band units} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $units))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Return the clock gate, or the clock port, that clocks a flop
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]
    }
    return [$net getName]
}

# Group an order of flops by clock gate, keeping the order within each group
# Each group takes the place of its median flop. A chain then crosses from
# one gated branch to another only once a group, and so meets the skew
# between branches at a few hundred scan inputs, not at thousands.
proc group_by_clock {ordered} {
    set positions [dict create]
    set index 0
    foreach inst $ordered {
        dict lappend positions [clock_source $inst] $index
        incr index
    }
    set keyed {}
    set index 0
    foreach inst $ordered {
        set places [dict get $positions [clock_source $inst]]
        set median [lindex $places [expr {[llength $places] / 2}]]
        lappend keyed [list $median $index $inst]
        incr index
    }
    set grouped {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend grouped [lindex $entry 2]
    }
    return $grouped
}

# Return the net that a scan input drives inside the block, past its port buffer
proc inside_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Connect a chain's last scan output to its port in place of the tie
# The port, or its port buffer, is driven by a tie cell until now. The tie is
# removed once it drives nothing else.
proc connect_chain_end {bterm last_output} {
    set net [$bterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        set input [$buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $last_output
    } else {
        set tie_net $net
        $bterm disconnect
        $bterm connect $last_output
    }
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 931 "[$bterm getName] was driven by [$tie getName], not by a tie cell."
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Return a port's centre, in database units
proc port_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the index of the flop nearest a point
proc nearest_flop {flops point} {
    lassign $point px py
    set best 0
    set best_distance -1
    set index 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Begin a chain at its flop nearest the scan input port and end it at its
# flop nearest the scan output port
# The ports' paths have half a period in both modes, and a chain that ends
# where its last clock gate group happens to lie can be a die's height away
# from its port. Each move adds at most one crossing between gated branches.
proc ends_at_ports {block chain flops} {
    set in_port [port_centre [$block findBTerm "scan_in\[$chain\]"]]
    set out_port [port_centre [$block findBTerm "scan_out\[$chain\]"]]
    set index [nearest_flop $flops $in_port]
    set flops [linsert [lreplace $flops $index $index] 0 [lindex $flops $index]]
    set rest [lrange $flops 1 end]
    set index [nearest_flop $rest $out_port]
    return [concat [lindex $flops 0] [lreplace $rest $index $index] [list [lindex $rest $index]]]
}

# Stitch one chain from its scan input port to its scan output port
proc stitch_chain {block chain flops} {
    set flops [ends_at_ports $block $chain $flops]
    set previous [inside_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    connect_chain_end [$block findBTerm "scan_out\[$chain\]"] $previous
}

# Collect the scan flops of each clock
# A chain never mixes clocks, so every scan flop must belong to exactly one.
set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {$scan_count != [llength $core_flops] + [llength $fabric_flops]} {
    utl::error FLW 932 "$scan_count scan flops, but [llength $core_flops] on clk and [llength $fabric_flops] on hclk."
}

# Stitch 16 chains on clk along the serpentine, grouped by clock gate
# Each chain takes a run of consecutive flops, so it stays in one region.
set core_order [group_by_clock [serpentine $core_flops 10.0 $units]]
set chain_length [expr {int(ceil([llength $core_order] / 16.0))}]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $chain_length}]
    set last [expr {min($first + $chain_length, [llength $core_order]) - 1}]
    stitch_chain $block $chain [lrange $core_order $first $last]
}

# Stitch one chain on hclk
stitch_chain $block 16 [group_by_clock [serpentine $fabric_flops 10.0 $units]]
utl::info FLW 933 "Stitched [llength $core_flops] flops on clk into 16 chains of up to $chain_length and [llength $fabric_flops] on hclk into one."
