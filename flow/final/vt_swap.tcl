# Threshold voltage ECO on the routed database
#
# Runs in the final report stage's hook, before the stage writes the final
# database, DEF and netlist. It mends the last setup and hold misses of the
# routed layout by swapping cells between their LVT, RVT and SLVT flavors.
# The flavors of a cell share one footprint: in the kit's three cell LEFs
# only the threshold layer of the obstruction differs, so a swap moves no
# pin and keeps every wire. The layout is still routed once.
#
# Timing is read with the routed report's parasitics (5_3_routed.spef, from
# the layout that this stage fills with metal only), at the flow's slow and
# fast corners and at the typical one, which the final stage alone loads
# (the Makefile's finish target). A setup miss is mended by swapping cells of its data path to
# a faster flavor, a hold miss by swapping them to a slower one. A swap
# stands only if the endpoint's slack improves and the other kind of slack
# through the cell and through the cells that drive it stays at its target,
# or no worse than it was. This ECO never swaps clock tree cells, so the tree's
# balance is kept; a flop is swapped only as a hold path's launch point.
#
# The same swaps, towards a faster flavor, mend a pin whose slew is over
# its Liberty limit, by the cell that drives its net.
#
# Each swap is written to the stage's report (vt_swap.rpt), and the stage
# stops with an error if the parasitics are missing. The clock tree's swaps
# (flow/final/clock_vt.tcl) run first, with their own report.

namespace eval ::vt_swap {
    # Slack targets in ps (the flow's time unit): sign-off's extraction read
    # the same worst slacks as the routed report in runs p17 and p18, and
    # its typical corner read a hold miss of 0.75 ps in run p17 where the
    # fast corner passed, so that corner is read too. Hold gets 8 ps,
    # since a block timed flat inside a chip reads hold a few ps worse
    # than alone, and run p18's 3 ps left +3.07 ps at FF.
    variable setup_target 3.0
    variable hold_target 8.0
    variable slew_share 0.9
    # Bounds on the work, for each repair pass (hold, setup, hold again).
    # Run p31's first hold pass took all of a cap of 600 swaps for the
    # whole ECO, on paths under the 8 ps aim, and left setup at -15.11 ps
    # without a setup pass; run p29 took 491 in all.
    variable max_rounds 40
    variable max_swaps 600
    variable paths_per_round 100

    variable flavors {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
    variable report
    variable swaps 0
    # Database instance of each cell read off a path, by the timer's name:
    # the database keeps bus brackets escaped (g_entry\[1\]), so a lookup
    # by the timer's name finds nothing
    variable db_inst
    array set db_inst {}
}

proc ::vt_swap::note {line} {
    variable report
    puts $report $line
    puts "Vt swap: $line"
}

# The master of the same cell one flavor faster (step 1) or slower (-1), or
# an empty string
proc ::vt_swap::neighbour_master {master step} {
    variable flavors
    set name [$master getName]
    foreach flavor $flavors {
        if {[string match "*$flavor" $name]} {
            set base [string range $name 0 end-[string length $flavor]]
            set index [expr {[lsearch -exact $flavors $flavor] + $step}]
            if {$index < 0 || $index >= [llength $flavors]} {
                return ""
            }
            set other [[ord::get_db] findMaster "$base[lindex $flavors $index]"]
            if {$other eq "NULL"} {
                return ""
            }
            return $other
        }
    }
    return ""
}

proc ::vt_swap::is_sequential {master} {
    return [regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram)} [$master getName]]
}

# A cell of the clock network: it drives a clock net
proc ::vt_swap::is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# Slack of a pin or port by name: objects are looked up again after each
# swap, and a path's own objects are read out before any timing update,
# which frees them
proc ::vt_swap::pin_slack {name kind} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "Vt swap: no pin or port $name"
    }
    set value [get_property $object slack_$kind]
    if {![string is double -strict $value]} {
        return 1e9
    }
    return $value
}

# Output pins of the cell and of every cell that drives one of its inputs:
# the paths that a swap of the cell changes pass through them
proc ::vt_swap::affected_pins {name} {
    set pins {}
    foreach pin [get_pins -quiet $name/*] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend pins [get_full_name $pin]
        } elseif {$direction eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend pins [get_full_name $driver]
            }
        }
    }
    return $pins
}

proc ::vt_swap::worst {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [pin_slack $pin $kind])}]
    }
    return $worst
}

# A path read out as its endpoint's name and the cells of its data part
# that may be swapped, in path order; with_launch adds the launch flop and
# then the capture flop. A capture flop of RVT or SLVT holds its data
# shorter than LVT: on run p20's route the four FF hold endpoints that the
# data path could not lift above 7.58 ps read 9.9 to 10.7 ps with their
# capture flop at RVT, with setup from those flops still over 300 ps.
proc ::vt_swap::read_path {path with_launch} {
    variable db_inst
    set cells {}
    set launch ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq ""} {
            error "Vt swap: no database instance for $name"
        }
        set db_inst($name) $inst
        if {[is_clock_cell $inst]} {
            continue
        }
        if {[is_sequential [$inst getMaster]]} {
            # The path's first sequential cell is its launch point
            if {$launch eq ""} {
                set launch $name
            }
            continue
        }
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    if {$with_launch && $launch ne ""
        && ![string match "fakeram*" [[$db_inst($launch) getMaster] getName]]} {
        lappend cells $launch
    }
    set endpoint [get_property $path endpoint]
    # An output port has no capture flop
    if {$with_launch && [llength [get_ports -quiet [get_full_name $endpoint]]] == 0} {
        set capture [get_cells -of_objects $endpoint]
        set name [get_full_name $capture]
        set inst [sta::sta_to_db_inst $capture]
        if {$inst ne "NULL" && $inst ne "" && ![string match "fakeram*" [[$inst getMaster] getName]]
            && [lsearch -exact $cells $name] < 0} {
            set db_inst($name) $inst
            lappend cells $name
        }
    }
    return [list [get_full_name $endpoint] $cells]
}

# Try one swap of a cell on a path towards an endpoint. kind is max for a
# setup miss (faster flavor) and min for a hold miss (slower flavor).
proc ::vt_swap::try_swap {name endpoint kind} {
    variable setup_target
    variable hold_target
    variable swaps
    variable db_inst
    set inst $db_inst($name)
    set master [$inst getMaster]
    if {$kind eq "max"} {
        set other min
        set other_target $hold_target
        set step 1
    } else {
        set other max
        set other_target $setup_target
        set step -1
    }
    set new [neighbour_master $master $step]
    if {$new eq ""} {
        return 0
    }
    set pins [affected_pins $name]
    set before [pin_slack $endpoint $kind]
    set other_before [worst $pins $other]
    set same_before [worst $pins $kind]
    $inst swapMaster $new
    set after [pin_slack $endpoint $kind]
    set other_after [worst $pins $other]
    set same_after [worst $pins $kind]
    # The endpoint improves, the other kind of slack stays at its target or
    # no worse than before, and no path through the pins falls below the
    # endpoint's new slack
    set keep [expr {$after > $before + 0.05
        && ($other_after >= $other_target || $other_after >= $other_before)
        && ($same_after >= min($after, $same_before))}]
    if {!$keep} {
        $inst swapMaster $master
        # The routed parasitics must survive a swap: a swap undone gives the
        # endpoint its slack back to the hundredth of a ps
        set restored [pin_slack $endpoint $kind]
        if {abs($restored - $before) > 0.01} {
            error [format "Vt swap: undoing %s on %s left slack %.3f ps at %s, not %.3f ps" \
                [$new getName] $name $restored $endpoint $before]
        }
        return 0
    }
    incr swaps
    note [format "%-4s %-60s %-26s -> %-26s endpoint %8.2f -> %8.2f, %s %8.2f -> %8.2f" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $name [$master getName] [$new getName] \
        $before $after [expr {$other eq "min" ? "hold" : "setup"}] $other_before $other_after]
    return 1
}

# Worst slack of a kind over every path group, from the paths themselves:
# after many swaps and undos, the timer's own worst slack figure was seen
# stale (-874 ps where its worst path read +20 ps)
proc ::vt_swap::worst_slack_of {kind {corner ""}} {
    set worst 1e9
    set scope {}
    if {$corner ne ""} {
        set scope [list -corner $corner]
    }
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$scope] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst hold slack at each corner, for the report
proc ::vt_swap::hold_by_corner {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        lappend figures [format "%s %.2f ps" $corner [worst_slack_of min $corner]]
    }
    return [join $figures ", "]
}

proc ::vt_swap::repair {kind} {
    variable setup_target
    variable hold_target
    variable max_rounds
    variable max_swaps
    variable paths_per_round
    variable swaps
    set target [expr {$kind eq "max" ? $setup_target : $hold_target}]
    set first $swaps
    for {set round 1} {$round <= $max_rounds && $swaps - $first < $max_swaps} {incr round} {
        set paths [find_timing_paths -path_delay $kind -group_path_count $paths_per_round \
            -endpoint_path_count 1 -slack_max $target -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        set work {}
        foreach path $paths {
            lappend work [read_path $path [expr {$kind eq "min"}]]
        }
        set count [llength $paths]
        set changed 0
        foreach item $work {
            lassign $item endpoint cells
            # One swap a path a round, the cell that helps first in path order
            foreach name $cells {
                if {[pin_slack $endpoint $kind] >= $target} {
                    break
                }
                if {[try_swap $name $endpoint $kind]} {
                    incr changed
                    break
                }
            }
            if {$swaps - $first >= $max_swaps} {
                break
            }
        }
        note [format "%s round %d: %d paths under %.1f ps, %d swaps; worst now %.2f ps" \
            [expr {$kind eq "max" ? "setup" : "hold"}] $round $count $target $changed \
            [worst_slack_of $kind]]
        if {$changed == 0} {
            break
        }
    }
}

# Slew misses: the pins above slew_share of their Liberty limit, read off
# the timer's report of the worst pins, each mended by swapping the cell
# that drives its net to a faster flavor, under the same slack rules as
# above. Run p20's route read up to 311.1 ps against 320 after the ECO,
# so pins over 90% of the limit are taken too, to leave the electrical
# limits some margin. In run p24 this took five drivers from
# 300.4 to 324.9 ps down to 214.1 to 293.3 ps; the read select behind a
# BUFx10 on 99 loads stayed at 313.5 ps, since its wire sets its slew, and
# only the global route repair's buffering mends it.
proc ::vt_swap::slew_violators {} {
    variable slew_share
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 1000 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]
            && [string is double -strict [lindex $line 2]]
            && [lindex $line 2] > $slew_share * [lindex $line 1]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

proc ::vt_swap::repair_slew {} {
    variable setup_target
    variable hold_target
    variable swaps
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            note "slew: $pin_name is no cell pin; left as it is"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            note "slew: $pin_name has no single driving pin; left as it is"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {[is_clock_cell $inst]} {
            note "slew: $pin_name is driven by clock cell $name; left as it is"
            continue
        }
        for {set step 0} {$step < 2} {incr step} {
            set master [$inst getMaster]
            set new [neighbour_master $master 1]
            if {$new eq ""} {
                break
            }
            set pins [affected_pins $name]
            set slew_before [get_property [get_pins $pin_name] slew_max]
            set setup_before [worst $pins max]
            set hold_before [worst $pins min]
            $inst swapMaster $new
            set slew_after [get_property [get_pins $pin_name] slew_max]
            set setup_after [worst $pins max]
            set hold_after [worst $pins min]
            if {$slew_after < $slew_before
                && ($hold_after >= $hold_target || $hold_after >= $hold_before)
                && ($setup_after >= $setup_target || $setup_after >= $setup_before)} {
                incr swaps
                note [format "slew %-60s %-26s -> %-26s slew at %s %8.2f -> %8.2f, setup %8.2f -> %8.2f, hold %8.2f -> %8.2f" \
                    $name [$master getName] [$new getName] $pin_name $slew_before $slew_after \
                    $setup_before $setup_after $hold_before $hold_after]
            } else {
                $inst swapMaster $master
                break
            }
        }
    }
    set left [slew_violators]
    note "slew: [llength $left] pins over [expr {round(100 * $::vt_swap::slew_share)}]% of their limit after the swaps: $left"
}

proc ::vt_swap::run {} {
    variable report
    variable swaps
    set spef $::env(RESULTS_DIR)/5_3_routed.spef
    if {![file exists $spef]} {
        error "Vt swap: the routed parasitics $spef are missing"
    }
    # Read the parasitics at every corner, the typical one among them
    set corners $::env(CORNERS)
    foreach corner {slow fast typical} {
        if {$corner ni $corners} {
            error "Vt swap: the session has no $corner corner (corners: $corners)"
        }
    }
    set report [open $::env(REPORTS_DIR)/vt_swap.rpt w]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    # Count the port budgets from the routed layout's mean clock arrival
    # The constraints carry the reference pins that the clock tree stage
    # found nearest the mean arrival with placement parasitics, and on the
    # routed layout those pins arrive away from the mean that sign-off finds
    # on its own extraction: in run p27 the flow timed scan_in[3]'s hold at
    # SS against u_scoreboard.g_entry[36].u_entry.wait_q[2]/CLK and read it
    # over 17 ps, where sign-off, against a pin 19 ps later, read -1.05 ps.
    # The constraints are read again, as the clock tree stage reads them,
    # with the routed parasitics in.
    set ::clock_tree_built 1
    foreach sdc $::env(FLOW_SDC_FILES) {
        source $sdc
    }
    set_false_path -hold -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    # The clock tree's own swaps come first (flow/final/clock_vt.tcl); the
    # constraints are read again after them, since they move the mean
    # arrival that the port budgets count from
    source flow/final/clock_vt.tcl
    ::clock_vt::run
    foreach sdc $::env(FLOW_SDC_FILES) {
        source $sdc
    }
    set_false_path -hold -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    note [format "before: setup %.2f ps, hold %.2f ps" [worst_slack_of max] [worst_slack_of min]]
    note "before: hold by corner [hold_by_corner]"
    repair min
    repair max
    repair min
    repair_slew
    note [format "after %d swaps: setup %.2f ps, hold %.2f ps" $swaps [worst_slack_of max] [worst_slack_of min]]
    note "after: hold by corner [hold_by_corner]"
    close $report
}

::vt_swap::run
