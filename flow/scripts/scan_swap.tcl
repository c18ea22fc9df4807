# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which the clock gates already use
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 921 "Port scan_en drives nothing."
}

# Collect the flops to swap
# Every flop is scanned but the first stage of each synchronizer, which the
# synchronizer names meta_q. Each one must be a DFFHQN, whose scan twin SDFH
# has the same clock, data and inverted output.
set flops {}
set first_stages 0
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} {
        utl::error FLW 922 "Flop [$inst getName] is a $master, which has no scan twin."
    }
    if {[string match *.meta_q* [$inst getName]]} {
        incr first_stages
        continue
    }
    lappend flops $inst
}

# Swap each flop for a new SDFH under the same name
# odb cannot swap masters with different pins, so a new instance takes the
# old one's nets and name.
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
    set scan_flop [odb::dbInst_create $block $master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[$inst isPlaced]} {
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
}
utl::info FLW 923 "Swapped [llength $flops] flops for scan flops, kept $first_stages synchronizer first stages."

# Read the constraints afresh, with the scan ports
# Destroying a flop empties every exception that names it, so the timer's
# constraints are cleared and read again onto the scan flops.
sta::clear_sta
foreach sdc $::env(FLOW_SDC_FILES) {
    read_sdc $sdc
}
