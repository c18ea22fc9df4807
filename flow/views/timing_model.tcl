# Timing model of the routed block at one corner

set start [clock seconds]
proc step {text} {
    puts [format "Timing model %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}
source flow/views/libraries.tcl

# Read the database at this corner alone
# With several corners in one session, every corner's model took the slow
# corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
step "read $::env(VIEWS_DB) and its parasitics at $corner"

# Read the model's constraints
# They have no set_driving_cell, which the model would count into every
# arc from the clock port.
source $::env(VIEWS_MODEL_SDC)
report_parasitic_annotation
step "read $::env(VIEWS_MODEL_SDC)"

# Write the model
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(VIEWS_LIBERTY)

# Give the supplies as supply pins
# The model writes VDD and VSS as plain inputs, which a chip would have to
# drive. Each becomes a pg_pin on a voltage of the library's corner.
set file [open $::env(VIEWS_LIBERTY)]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "the model gives no nominal voltage"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply kind} {VDD primary_power VSS primary_ground} {
    set pattern "    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
    set replacement "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $kind;\n    }\n"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "the model has no plain pin $supply to make a supply pin"
    }
}
set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $text
close $file
step "wrote $::env(VIEWS_LIBERTY), supplies at $volts and 0 V"
