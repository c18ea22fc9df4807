# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid over the L
# The grid follows the core outline, so the notch, where the command
# processor sits, carries none of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails under the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Sparse straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7 under the mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# Mesh, M8 horizontal and M9 vertical, fed from the bumps above
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# Vias between the layers
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so those cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid over each SRAM's M4 supply pins
# Its halo {left bottom right top} is where the core grid's shapes stop.
# Above and below an SRAM it is 1 um, inside the rows' 2 um halo
# (MACRO_ROWS_HALO_Y in flow/config.mk), so that the vertical M5 straps run
# past the first rail of the rows over the SRAM's width with room for the
# via enclosure, and every rail there gets its M2 to M5 stacks. With 2 um the
# straps ended on the first rail and took no via to it: over the width of
# each of the twelve SRAMs one rail was fed from the ends alone. Beside an
# SRAM the rails are horizontal and cross the straps beyond the halo, so the
# sides keep 2 um, clear of the SRAM's pins.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 1 2 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
