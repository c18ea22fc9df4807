# Scan chain table from the database

set chains_on_clk 16
set chains_on_hclk 1

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Tell whether a cell passes a chain on, and whether it inverts
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Return the clock port that drives a flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[passes_through $gate]} {
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return none
}

# Return the scan inputs and scan output ports that a net reaches
# Each entry is the flop or port name with the number of inverters passed.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $inversions]
            } elseif {[passes_through $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inversions + [inverts $inst]}]]
                }
            }
        }
    }
    return $found
}

# Trace every chain from its scan input to its scan output
# A scan flop has only QN, so each flop inverts the shifted bit once, and so
# does each inverter on the way.
set failures 0
set on_chain [dict create]
set table [open $::env(SCAN_TABLE) w]
puts $table "# chain clock length inverting"
for {set chain 0} {$chain < $chains_on_clk + $chains_on_hclk} {incr chain} {
    set expected_clock [expr {$chain < $chains_on_clk ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        set loads {}
    } else {
        set loads [scan_loads [$bterm getNet]]
    }
    set length 0
    set inversions 0
    set clocks [dict create]
    set problem ""
    while {$problem eq ""} {
        if {[llength $loads] != 1} {
            set problem "reaches [llength $loads] scan inputs or ports after $length flops"
            break
        }
        lassign [lindex $loads 0] next passed
        incr inversions $passed
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} {
            set problem "ends on $next"
            break
        }
        if {[dict exists $on_chain $next]} {
            set problem "meets [$next getName] twice"
            break
        }
        if {![string match SDFH* [[$next getMaster] getName]]} {
            set problem "enters [$next getName], a [[$next getMaster] getName]"
            break
        }
        dict set on_chain $next $chain
        incr length
        incr inversions
        dict set clocks [clock_port $next] 1
        set loads [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$problem eq "" && [dict keys $clocks] ne $expected_clock} {
        set problem "runs on clocks [dict keys $clocks]"
    }
    if {$problem ne "" || $length == 0} {
        puts "FAIL  chain $chain: $problem"
        incr failures
        continue
    }
    puts [format "      chain %2d: %4d flops on %-5s %s" $chain $length "$expected_clock," \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    puts $table "$chain $expected_clock $length [expr {$inversions % 2}]"
}
close $table

# Count the scan flops that no chain holds
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $on_chain]} {
    puts "FAIL  [dict size $on_chain] of $scan_flops scan flops lie on the chains"
    incr failures
}
puts "      [dict size $on_chain] of $scan_flops scan flops traced"

if {$failures} {
    puts "SCAN TRACE FAILED: $failures problems"
    exit 1
}
