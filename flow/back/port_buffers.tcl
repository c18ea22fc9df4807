# Buffer the scan ports
# Scan stitching adds the scan ports after the flow's port buffers, and run
# p11's sign-off found 9 of them meeting a flop or logic directly. Each such
# port gets a buffer of its own beside its pin: an input drives its loads
# through it, an output is driven through it. The port keeps its own net,
# which may carry the port's name, and the cells' pins move to the new one.
# An output that a buffer already drives keeps that buffer alone: in run
# p12 three such outputs (scan_out[7], [9] and [10]) got a second buffer
# whose input and output the netlist then joined through the port, three
# loops in sign-off's structure check and three drivers on scan_out in the
# scan shift simulation.
# This runs after the clock tree and before its timing repair, so that the
# new cells are legalized, repaired and routed with the rest. Runs p12 and
# p13 buffered the ports on the routed database instead, which then had to
# be routed a second time.
proc buffer_scan_ports {block} {
    set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match scan_in* $name] && ![string match scan_out* $name]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        # An input whose only load is a buffer, and an output driven by a
        # buffer, have theirs already
        set iterms [$net getITerms]
        set buffered [expr {[llength $iterms] == 0}]
        foreach iterm $iterms {
            set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
            if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1 && $buffer} {
                set buffered 1
            }
            if {[$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal] && $buffer} {
                set buffered 1
            }
        }
        if {$buffered} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set inst [odb::dbInst_create $block $port_buffer "port_buffer_$port_buffers"]
        set new_net [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
        $inst setLocation [$pin_box xMin] [$pin_box yMin]
        $inst setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            # The port drives the buffer, the buffer the old loads
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new_net
        } else {
            # The old driver and loads drive the buffer, the buffer the port
            [$inst findITerm A] connect $new_net
            [$inst findITerm Y] connect $net
        }
        incr port_buffers
        puts "Port buffer on $name"
    }
    puts "$port_buffers scan ports buffered"
}
