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
