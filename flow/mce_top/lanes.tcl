# ----------------------------------------------------------------------------
# lanes.tcl   Eight lanes in two rows of four
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mce_lane"} {
        lappend lanes [$inst getName]
    }
}
for {set index 0} {$index < 8} {incr index} {
    if {"u_lane$index" ni $lanes} {
        utl::error FLW 961 "lane u_lane$index not found"
    }
}
if {[llength $lanes] != 8} {
    utl::error FLW 962 "expected 8 lanes, found [llength $lanes]"
}

set master [[$block findInst u_lane0] getMaster]
set lane_width  [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns start on a multiple of 0.144 um, where the M3 and M5 tracks of the
# lane meet those of the top, so that every lane pin is on a top track. The
# column pitch is the largest multiple of 0.144 um that keeps the channels
# at 12 um or less.
set track_step   0.144
set column_start [expr {$track_step * ceil([$core xMin] / double($dbu) / $track_step)}]
set column_pitch [expr {$track_step * floor(($lane_width + 12.0) / $track_step)}]

# The south strip is 27.54 um of rows, the central channel 11.88 um, and the
# north row ends at the core's north edge.
set south_row [expr {$core_south + 27.54}]
set north_row [expr {$core_north - $lane_height}]
set channel   [expr {$north_row - $south_row - $lane_height}]
if {$channel < 11.0 || $channel > 12.0} {
    utl::error FLW 963 "central channel of [format %.3f $channel] um, outside 11 to 12 um"
}

for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $south_row : $north_row}]
    set x [expr {$column_start + $column * $column_pitch}]
    place_macro -macro_name u_lane$index -location [list $x $y] -orientation R0 -exact
    [$block findInst u_lane$index] setPlacementStatus LOCKED
}

set east_edge [expr {$column_start + 3 * $column_pitch + $lane_width}]
if {$east_edge > [$core xMax] / double($dbu)} {
    utl::error FLW 964 "east lanes end at [format %.3f $east_edge] um, past the core"
}
utl::info FLW 965 [format "placed 8 lanes of %.3f x %.3f um, columns every %.3f um, central channel %.3f um" \
    $lane_width $lane_height $column_pitch $channel]
