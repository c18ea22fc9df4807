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
# The GUI leaves out cells smaller than a pixel, so a row is at least one.
save_image -resolution 0.25 $::env(LAYOUT_IMAGE)
puts "Wrote $::env(LAYOUT_IMAGE)"
exit
