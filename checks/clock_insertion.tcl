# Clock insertion at one corner

set start [clock seconds]
proc step {text} {
    puts [format "CLOCK INSERTION %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}
proc fail {text} {
    puts "CLOCK INSERTION CHECK FAILED: $text"
    exit 1
}

# Read the settings
foreach name {INSERTION_DB INSERTION_SDC INSERTION_CORNER INSERTION_PARASITICS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(INSERTION_DB)
set constraints $::env(INSERTION_SDC)
set corner $::env(INSERTION_CORNER)
set parasitics $::env(INSERTION_PARASITICS)
foreach file [list $database $constraints] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
}

# Limits of the specification's clock tree, in ps, for the core clock
# The mean insertion is judged at SS, where the specification derives it;
# the spread of the registers' arrivals (1st to 99th percentile) at every
# corner.
set insertion_limit(SS) 400.0
set spread_limit 62.5

# Read the cells at this corner, each threshold flavor with the SRAM's view
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            fail "found [llength $found] Liberty files for $group $flavor at $corner"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}
step "read [llength $libraries] Liberty files at $corner"

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
if {[catch {read_sdc $constraints} message]} {
    fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]
step "read $database and $constraints"

# Load the parasitics
# A routed database is timed from its extracted SPEF alone; before routing
# the wires are estimated as the flow does: from the global routes where
# the database has them, else from placement with clock wires on M5.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$parasitics eq "spef"} {
    if {![info exists ::env(INSERTION_SPEF)] || ![file readable $::env(INSERTION_SPEF)]} {
        fail "no readable SPEF given for $database"
    }
    if {$routed == 0} {
        fail "$database has no routed wires for the SPEF $::env(INSERTION_SPEF)"
    }
    if {[catch {read_spef $::env(INSERTION_SPEF)} message]} {
        fail "cannot read $::env(INSERTION_SPEF): $message"
    }
    step "read the extracted parasitics $::env(INSERTION_SPEF)"
} elseif {$parasitics eq "estimate"} {
    if {$routed > 0} {
        fail "$database holds $routed routed nets: time it from its SPEF"
    }
    source $platform/setRC.tcl
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        step "estimated the parasitics from the global routes"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        step "estimated the parasitics from placement, clock wires on M5"
    }
} else {
    fail "parasitics $parasitics are neither spef nor estimate"
}

# Collect the clock pins of registers and SRAMs
# Clock gates are tree cells, not sinks. A register is any sequential cell
# that is not a clock gate; its clocked pins are its sinks.
set register_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # The database keeps bus brackets escaped; the timer's names do not
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        lappend sram_pins "$name/clk"
        continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            lappend register_pins "$name/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $register_pins] == 0} {
    fail "no register clock pin in $database"
}
step "found [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"

# Find the port registers: those that a data input reaches or that drive an output
set skipped {clk hclk rst_n hresetn scan_en}
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $skipped || [string match scan_in* [get_full_name $port]]} {
        continue
    }
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} {
        continue
    }
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
step "found [dict size $port_registers] port registers"

# Read each clock pin's arrival, midway between its early and late arrival
# A pin that no clock reaches, or reaches with an ideal arrival of zero,
# means that the tree is missing or cut.
proc arrivals {names} {
    set found [dict create]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            fail "the timer has no pin $name"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "$name is reached by [llength $clocks] clocks"
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "$name has no clock arrival"
        }
        dict lappend found [get_property $clocks name] [list $name [expr {($early + $late) / 2.0}]]
    }
    return $found
}
set registers [arrivals $register_pins]
set srams [arrivals $sram_pins]
step "read the arrivals at every clock pin"

# Count the tree cells in front of each register: buffers, inverters and
# gates. A net of the tree that drives more clock pins than any leaf of a
# built tree would means that the tree is missing.
set most_loads 200
proc depths {block port} {
    set depth [dict create]
    set queue [list [list [$block findNet $port] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net level
        set loads [llength [$net getITerms]]
        if {$loads > $::most_loads} {
            fail "[$net getName] drives $loads pins: the tree of $port is not built"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {[$iterm isClocked] || [$master isBlock]} {
                dict set depth [string map {\\ ""} [$inst getName]] $level
                continue
            } elseif {[$master isSequential]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [list [$other getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return $depth
}

# Report each clock and judge it
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
set failures {}
puts [format "%-6s %-4s %-16s %7s %8s %8s %8s %8s %8s %8s" \
    clock corner sinks count min mean max skew "1st %" "99th %"]
foreach clock [lsort [dict keys $registers]] {
    set values [lsort -real [lmap item [dict get $registers $clock] {lindex $item 1}]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [lindex $values 0]
    set high [lindex $values end]
    if {$high <= 0.0} {
        fail "every $clock register arrives at [format %.1f $high] ps: the tree is not built"
    }
    puts [format "%-6s %-4s %-16s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner registers \
        $count $low $mean $high [expr {$high - $low}] [percentile $values 0.01] [percentile $values 0.99]]
    puts [format "FIGURE clock_insertion_%s_%s_registers %.1f %.1f %.1f" $clock $corner $low $mean $high]

    # SRAMs apart
    if {[dict exists $srams $clock]} {
        set sram_values [lsort -real [lmap item [dict get $srams $clock] {lindex $item 1}]]
        set sram_mean [expr {[tcl::mathop::+ {*}$sram_values] / [llength $sram_values]}]
        puts [format "%-6s %-4s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner SRAMs \
            [llength $sram_values] [lindex $sram_values 0] $sram_mean [lindex $sram_values end] \
            [expr {[lindex $sram_values end] - [lindex $sram_values 0]}]]
        puts [format "FIGURE clock_insertion_%s_%s_srams %.1f %.1f %.1f" $clock $corner \
            [lindex $sram_values 0] $sram_mean [lindex $sram_values end]]
    }

    # Port registers around the registers' mean
    set below 0.0
    set above 0.0
    set ports 0
    foreach item [dict get $registers $clock] {
        lassign $item name time
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $::port_registers $inst]} {
            incr ports
            set below [expr {min($below, $time - $mean)}]
            set above [expr {max($above, $time - $mean)}]
        }
    }
    puts [format "%-6s %-4s %-16s %7d %+8.1f %8s %+8.1f %8.1f   around the mean" $clock $corner \
        "port registers" $ports $below "" $above [expr {$above - $below}]]
    puts [format "FIGURE clock_insertion_%s_%s_port_spread %.1f %.1f" $clock $corner $below $above]

    # Depth of the tree in front of the registers
    set depth [depths $block $clock]
    set levels [lmap item [dict get $registers $clock] {
        set name [lindex $item 0]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $depth $inst]} {
            fail "$name is not reached from the port $clock through buffers, inverters and clock gates"
        }
        dict get $depth $inst
    }]
    set levels [lsort -integer $levels]
    puts [format "%-6s %-4s %-16s %7d %8d %8.1f %8d   tree cells in front of a register" $clock $corner \
        depth $count [lindex $levels 0] [expr {double([tcl::mathop::+ {*}$levels]) / $count}] [lindex $levels end]]

    # Judge the core clock against the specification's tree
    if {$clock eq "clk"} {
        set spread [expr {[percentile $values 0.99] - [percentile $values 0.01]}]
        if {[info exists insertion_limit($corner)] && $mean > $insertion_limit($corner)} {
            lappend failures [format "clk mean insertion %.1f ps at %s, above %.1f ps" \
                $mean $corner $insertion_limit($corner)]
        }
        if {$spread > $spread_limit} {
            lappend failures [format "clk registers spread over %.1f ps at %s (1st to 99th percentile), above %.1f ps" \
                $spread $corner $spread_limit]
        }
    }
}

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "CLOCK INSERTION CHECK PASSED at $corner"
