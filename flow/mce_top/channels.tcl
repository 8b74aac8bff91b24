# ----------------------------------------------------------------------------
# channels.tcl   Rows and taps removed between lane columns
# ----------------------------------------------------------------------------

# The channels between columns carry wires only. With rows there the placer
# filled them with the reduction tree, and with a blockage over them the
# legaliser still found the sites beside the end caps, where it stacked
# repeaters in zigzags between two channels. Their rows and taps are
# therefore removed once the taps are in.
set block [ord::get_db_block]

set channels {}
foreach row {0 4} {
    for {set column 0} {$column < 3} {incr column} {
        set west [[$block findInst u_lane[expr {$row + $column}]] getBBox]
        set east [[$block findInst u_lane[expr {$row + $column + 1}]] getBBox]
        lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
}

proc in_channel {box channels} {
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [in_channel [$inst getBBox] $channels]} {
        odb::dbInst_destroy $inst
        incr taps
    }
}

set rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox] $channels]} {
        odb::dbRow_destroy $row
        incr rows
    }
}
utl::info FLW 976 "removed $rows rows and $taps taps from the channels between columns"
