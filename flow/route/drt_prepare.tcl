# Detailed route preparation

# Keep M3 off the last track beside the notch's vertical edge
# The notch, where the command processor sits, is an obstruction on every
# layer. M3 runs parallel to its vertical edge, and its last track there
# lies 27 nm from the edge, where an M3 wire fits but the M2 or M4 landing
# of any via onto it reaches past the spacing to the notch. In run p27's
# first detailed route one VIA23 on that track (net _159837_ at x = 143.073,
# y = 147.807 um) kept a Metal Spacing marker to the notch through all 64
# iterations. A blockage on M3 one track wide along that edge leaves the
# next track, whose via landings keep their spacing, and no port: the ports
# on that edge are on M4.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [$die xMin]
set notch_y [$die yMin]
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$y == [$die yMax]} {
        set notch_x [expr {max($notch_x, $x)}]
    }
    if {$x == [$die xMax]} {
        set notch_y [expr {max($notch_y, $y)}]
    }
}
if {$notch_x == [$die xMax] || $notch_y == [$die yMax]} {
    utl::error FLW 931 "The outline is not an L with its top-right quarter removed."
}
set layer [[[ord::get_db] getTech] findLayer M3]
set strip [$layer getPitch]
odb::dbObstruction_create $block $layer [expr {$notch_x - $strip}] $notch_y $notch_x [$die yMax]
puts "Detailed route: M3 blockage from x = [expr {double($notch_x - $strip) / $units}] to [expr {double($notch_x) / $units}] um, y = [expr {double($notch_y) / $units}] to [expr {double([$die yMax]) / $units}] um, beside the notch"
