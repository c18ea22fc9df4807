# Threshold voltage ECO on the clock tree of the routed database
#
# Runs in the final report stage's hook, before the data ECO of
# flow/final/vt_swap.tcl, which then mends the setup and hold that the
# changed clock arrivals move. Like that ECO it only swaps cells between
# their LVT, RVT and SLVT flavors, which share one footprint, so no pin
# moves and every wire stays.
#
# The clock tree stage balances the tree on placement parasitics, with
# clock wires estimated on M5. Routed, a few clock nets take long detours
# around the SRAMs and the notch's inner corner. In run p27 the crossing's
# sent_clk branch (one clock gate and 27 BUFx12) arrived 80 ps after the
# mean at SS, since its root net ran about 180 um from the gate at the
# inner corner to its two children, and sign-off read its two scan chain
# end registers 79.5 ps from the mean, against 62.5 (5% of the period).
# Swapping that branch's cells to SLVT brought them 35 ps earlier at SS
# and 21 ps at TT (a probe on run p28's final database with sign-off's
# extraction, not part of the flow).
#
# Two repairs, both read with the routed parasitics at every corner:
# - Port registers (registers on a path from an input or to an output,
#   the clock and scan enable ports aside) that arrive more than
#   skew_aim from their clock's mean arrival at some corner, late: the
#   highest tree cell above the register whose registers all arrive at or
#   after the mean at every corner has its whole branch swapped one flavor
#   faster, so that the branch stays balanced within itself. A round of
#   swaps stands only if the worst port register offset falls; otherwise
#   it is undone. Early port registers are reported, not repaired.
# - Register clock pins whose slew is over slew_aim at the worst corner:
#   the cell that drives the pin's net is swapped one flavor faster, if
#   the slew falls.
#
# Arrivals are those of sign-off's helper for port budgets
# (::clock_arrival::measure, from the file that the constraints source):
# the latency of each register's active edge, midway between early and
# late, and the mean of those over the clock's registers at each corner.
# Every swap and the figures before and after go to the stage's report
# (clock_vt.rpt).

namespace eval ::clock_vt {
    # Aims in ps, under sign-off's limits of 62.5 ps (port registers, 5%
    # of clk's period; 125 ps for hclk) and 60 ps (clock pin slew at TT)
    variable skew_share 0.8
    variable slew_aim 55.0
    variable max_rounds 6
    variable report
    variable swaps 0
}

proc ::clock_vt::note {line} {
    variable report
    puts $report $line
    puts "Clock Vt: $line"
}

# The master of the same cell one flavor faster, or an empty string, as
# the data ECO finds it (flow/final/vt_swap.tcl sources this file)
proc ::clock_vt::faster_master {master} {
    return [::vt_swap::neighbour_master $master 1]
}

# The clock tree: for each tree cell (buffer or clock gate, by database
# instance name) its parent cell ("" below the port) and the register clock
# pins that its output drives; for each register clock pin its tree cell
proc ::clock_vt::tree {block} {
    set parent [dict create]
    set sinks [dict create]
    set leaf_of [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_name [[$driver getInst] getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$iterm isClocked] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                dict lappend sinks $driver_name $pin
                dict set leaf_of $pin $driver_name
            } else {
                dict set parent [$inst getName] $driver_name
            }
        }
    }
    set children [dict create]
    dict for {cell above} $parent {
        dict lappend children $above $cell
    }
    return [list $parent $sinks $leaf_of $children]
}

# Tree cells below a cell, itself included
proc ::clock_vt::branch {children top} {
    set cells {}
    set stack [list $top]
    while {[llength $stack] > 0} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend cells $cell
        if {[dict exists $children $cell]} {
            lappend stack {*}[dict get $children $cell]
        }
    }
    return $cells
}

# Registers on port paths, by database instance name: the registers that
# an input port reaches or that reach an output port, read off the timer's
# worst path to each endpoint from the inputs and from each startpoint to
# the outputs
proc ::clock_vt::port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk hclk scan_en}} {
            continue
        }
        lappend inputs $port
    }
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 100000] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    return [dict keys $names]
}

# Offsets from the mean (ps) of every register, by clock and database pin
# name: {clock {pin {corner offset}}}
proc ::clock_vt::all_offsets {} {
    set result [dict create]
    foreach clock {clk hclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set label [sta::get_full_name $pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            set key "[$inst getName]/[lindex [split $label /] end]"
            dict for {corner time} $corners {
                dict set result $clock $key $corner \
                    [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
            }
        }
    }
    return $result
}

# The port registers' part of all_offsets, with the worst as
# {clock pin corner offset}, against the limit
proc ::clock_vt::offsets {port_cells} {
    set result [dict create]
    set worst {}
    dict for {clock pins} [all_offsets] {
        set limit [skew_limit $clock]
        dict for {key corners} $pins {
            if {![dict exists $port_cells [string range $key 0 [expr {[string last / $key] - 1}]]]} {
                continue
            }
            dict set result $clock $key $corners
            dict for {corner off} $corners {
                if {$worst eq "" || abs($off) / $limit > abs([lindex $worst 3]) / [skew_limit [lindex $worst 0]]} {
                    set worst [list $clock $key $corner $off]
                }
            }
        }
    }
    return [list $result $worst]
}

# Sign-off's limit on port registers: 5% of the clock's period
proc ::clock_vt::skew_limit {clock} {
    return [expr {0.05 * [get_property [get_clocks $clock] period]}]
}

proc ::clock_vt::count_over {offsets share} {
    set count 0
    dict for {clock pins} $offsets {
        set aim [expr {$share * [skew_limit $clock]}]
        dict for {pin corners} $pins {
            dict for {corner off} $corners {
                if {abs($off) > $aim} {
                    incr count
                    break
                }
            }
        }
    }
    return $count
}

proc ::clock_vt::describe {worst} {
    lassign $worst clock pin corner off
    return [format "%s %.1f ps at %s (%s, limit %.1f ps)" $pin $off $corner $clock [skew_limit $clock]]
}

proc ::clock_vt::swap_cells {block names} {
    set done {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Clock Vt: no tree cell $name"
        }
        # A cell that drives nothing (a dummy load of the tree builder)
        # moves no arrival
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getITermCount] > 1} {
                set drives 1
            }
        }
        if {!$drives} {
            continue
        }
        set master [$inst getMaster]
        set new [faster_master $master]
        if {$new eq ""} {
            continue
        }
        $inst swapMaster $new
        lappend done [list $inst $master $new]
    }
    return $done
}

proc ::clock_vt::undo {done} {
    foreach item $done {
        lassign $item inst master new
        $inst swapMaster $master
    }
}

proc ::clock_vt::better {over worst over_before worst_before} {
    expr {$over < $over_before || ($over == $over_before
        && abs([lindex $worst 3]) / [skew_limit [lindex $worst 0]]
           < abs([lindex $worst_before 3]) / [skew_limit [lindex $worst_before 0]])}
}

proc ::clock_vt::repair_skew {block port_cells} {
    variable skew_share
    variable max_rounds
    variable swaps
    lassign [tree $block] parent sinks leaf_of children
    set tried [dict create]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set everyone [all_offsets]
        lassign [offsets $port_cells] offsets worst
        set over [count_over $offsets $skew_share]
        note [format "skew round %d: %d port registers over %.0f%% of their limit, worst %s" \
            $round $over [expr {round(100 * $skew_share)}] [describe $worst]]
        if {$over == 0} {
            return
        }
        # The earliest offset over the corners of every register
        set least [dict create]
        dict for {clock pins} $everyone {
            dict for {key corners} $pins {
                dict set least $key [tcl::mathfunc::min {*}[dict values $corners]]
            }
        }
        # Late port registers over the aim, the worst first
        set late {}
        dict for {clock pins} $offsets {
            set aim [expr {$skew_share * [skew_limit $clock]}]
            dict for {key corners} $pins {
                set most [tcl::mathfunc::max {*}[dict values $corners]]
                if {$most > $aim} {
                    lappend late [list [expr {$most / [skew_limit $clock]}] $clock $key]
                }
            }
        }
        set late [lsort -real -decreasing -index 0 $late]
        if {[llength $late] == 0} {
            note "skew: the port registers over the aim arrive early; left as they are"
            return
        }
        # For each late register, the highest tree cell above it whose
        # registers all arrive at or after the mean at every corner
        set early_below [dict create]
        set chosen {}
        set top_of [dict create]
        foreach item $late {
            lassign $item share clock key
            if {![dict exists $leaf_of $key]} {
                note "skew: $key is on no clock tree cell; left as it is"
                continue
            }
            set leaf [dict get $leaf_of $key]
            if {[dict exists $top_of $leaf]} {
                continue
            }
            set top ""
            set walk $leaf
            while {$walk ne ""} {
                if {![dict exists $early_below $walk]} {
                    set early 0
                    foreach cell [branch $children $walk] {
                        if {![dict exists $sinks $cell]} {
                            continue
                        }
                        foreach sink [dict get $sinks $cell] {
                            if {[dict exists $least $sink] && [dict get $least $sink] < 0} {
                                set early 1
                                break
                            }
                        }
                        if {$early} {
                            break
                        }
                    }
                    dict set early_below $walk $early
                }
                if {[dict get $early_below $walk]} {
                    break
                }
                set top $walk
                if {![dict exists $parent $walk]} {
                    break
                }
                set walk [dict get $parent $walk]
            }
            dict set top_of $leaf $top
            if {$top eq ""} {
                note "skew: $key shares its leaf with registers before the mean; left as it is"
                continue
            }
            if {[dict exists $tried $top]} {
                continue
            }
            dict set tried $top 1
            lappend chosen $top $key
        }
        if {[llength $chosen] == 0} {
            note "skew: no branch left to swap"
            return
        }
        set changed 0
        foreach {top key} $chosen {
            set done [swap_cells $block [branch $children $top]]
            if {[llength $done] == 0} {
                note "skew: the branch of $top (for $key) is at the fastest flavor already"
                continue
            }
            lassign [offsets $port_cells] after_offsets after_worst
            set after_over [count_over $after_offsets $skew_share]
            if {[better $after_over $after_worst $over $worst]} {
                incr swaps [llength $done]
                incr changed
                foreach item $done {
                    lassign $item inst master new
                    note [format "skew: %-60s %-26s -> %s" [$inst getName] [$master getName] [$new getName]]
                }
                note [format "skew: branch of %s (%d cells, for %s): %d port registers over the aim, was %d; worst %s" \
                    $top [llength $done] $key $after_over $over [describe $after_worst]]
                set over $after_over
                set worst $after_worst
            } else {
                undo $done
                note [format "skew: branch of %s (for %s) undone: %d port registers over the aim, worst %s" \
                    $top $key $after_over [describe $after_worst]]
            }
        }
        if {$changed == 0} {
            return
        }
    }
}

# Slew of a register clock pin (database name) at the worst corner, in ps
proc ::clock_vt::pin_slew {key} {
    set pin [get_pins $key]
    if {[llength $pin] != 1} {
        error "Clock Vt: no single timer pin for $key"
    }
    return [get_property $pin slew_max]
}

proc ::clock_vt::repair_slew {block} {
    variable slew_aim
    variable swaps
    lassign [tree $block] parent sinks leaf_of children
    set slow [dict create]
    set worst 0.0
    dict for {key cell} $leaf_of {
        set slew [pin_slew $key]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_aim} {
            dict lappend slow $cell [list $key $slew]
        }
    }
    note [format "slew: %d tree cells drive clock pins over %.1f ps at the worst corner; the worst pin at %.1f ps" \
        [dict size $slow] $slew_aim $worst]
    dict for {cell pins} $slow {
        lassign [lindex [lsort -real -decreasing -index 1 $pins] 0] key before
        set done [swap_cells $block [list $cell]]
        if {[llength $done] == 0} {
            note [format "slew: %s drives %s at %.1f ps and is at the fastest flavor already" $cell $key $before]
            continue
        }
        set after [pin_slew $key]
        lassign [lindex $done 0] inst master new
        if {$after < $before} {
            incr swaps
            note [format "slew: %-60s %-26s -> %-26s %s %.1f -> %.1f ps" $cell [$master getName] [$new getName] \
                $key $before $after]
        } else {
            undo $done
            note [format "slew: %s undone, %s %.1f -> %.1f ps" $cell $key $before $after]
        }
    }
    set worst 0.0
    set left 0
    dict for {key cell} $leaf_of {
        set slew [pin_slew $key]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_aim} {
            incr left
        }
    }
    note [format "slew: %d clock pins over %.1f ps after the swaps; the worst at %.1f ps" $left $slew_aim $worst]
}

proc ::clock_vt::run {} {
    variable report
    variable swaps
    set block [ord::get_db_block]
    set report [open $::env(REPORTS_DIR)/clock_vt.rpt w]
    set cells [port_registers]
    set port_cells [dict create]
    foreach cell $cells {
        dict set port_cells $cell 1
    }
    note "port registers: [llength $cells] (registers on a path from an input or to an output, clk, hclk and scan_en aside)"
    repair_skew $block $port_cells
    repair_slew $block
    lassign [offsets $port_cells] offsets worst
    note [format "after %d swaps: %d port registers over the aim, worst %s" $swaps \
        [count_over $offsets $::clock_vt::skew_share] [describe $worst]]
    close $report
}
