# Layout picture

# Open the database in an offscreen GUI, which sources this file again
if {![gui::enabled]} {
    read_db $::env(LAYOUT_DB)
    gui::show "source [info script]" false
    exit
}

# Show the cells, SRAMs, blockages and pins, and leave out the grid
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the picture
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 800.0}] $::env(LAYOUT_IMAGE)
puts "Wrote $::env(LAYOUT_IMAGE)"
exit
