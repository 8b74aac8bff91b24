# ----------------------------------------------------------------------------
# regions.tcl   Row registers in the south strip and central channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set south_lane [[$block findInst u_lane0] getBBox]
set north_lane [[$block findInst u_lane4] getBBox]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_floor {y base height} {
    return [expr {$base + (($y - $base) / $height) * $height}]
}
proc row_ceiling {y base height} {
    return [expr {$base + (($y - $base + $height - 1) / $height) * $height}]
}

# The placer closes every region to cells that are not its members, clock and
# port buffers included. Each region is therefore a band of rows that leaves
# free rows beside the lanes for the drivers of the lane pins and for the
# clock tree: 4 rows above the south band, 8 on each side of the central one.
set base           [$core yMin]
set strip_top      [expr {[row_floor [expr {[$south_lane yMin] - $halo}] $base $row_height] - 4 * $row_height}]
set strip_bottom   [expr {$strip_top - 30 * $row_height}]
set channel_bottom [expr {[row_ceiling [expr {[$south_lane yMax] + $halo}] $base $row_height] + 8 * $row_height}]
set channel_top    [expr {[row_floor [expr {[$north_lane yMin] - $halo}] $base $row_height] - 8 * $row_height}]

set strip_box   [list [$core xMin] $strip_bottom [$core xMax] $strip_top]
set channel_box [list [$core xMin] $channel_bottom [$core xMax] $channel_top]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

# Row r of the broadcast holds g_row[r], bit r of row_valid_q, bits 8r to
# 8r+7 of row_select_q and 3r to 3r+2 of row_kind_q. Lane k of the reduction
# holds g_lane[k] with its two clock gates, and bit k of expect_second_q.
proc row_member {name row} {
    if {[regexp "^u_bcast/g_row\\\[$row\\\]\\." $name]} {
        return 1
    }
    if {[regexp {^u_bcast/row_(valid|select|kind)_q\[(\d+)\]} $name -> field bit]} {
        set width [dict get {valid 1 select 8 kind 3} $field]
        return [expr {$bit / $width == $row}]
    }
    return 0
}

proc lane_member {name lanes} {
    if {[regexp {^u_reduce/g_lane\[(\d+)\]\.} $name -> lane]} {
        return [expr {$lane in $lanes}]
    }
    if {[regexp {^u_reduce/expect_second_q\[(\d+)\]} $name -> lane]} {
        return [expr {$lane in $lanes}]
    }
    return 0
}

set places [dict create \
    south_strip     [dict create box $strip_box   row 0 lanes {0 1 2 3}] \
    central_channel [dict create box $channel_box row 1 lanes {4 5 6 7}]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

dict for {place setting} $places {
    set region [odb::dbRegion_create $block $place]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $setting box]

    set registers 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[row_member $name [dict get $setting row]] || [lane_member $name [dict get $setting lanes]]} {
            $region addInst $inst
            if {[string match ICG* [[$inst getMaster] getName]]} {
                incr gates
            } else {
                incr registers
            }
        }
    }
    if {$registers == 0} {
        utl::error FLW 971 "no registers found for $place"
    }
    lassign [dict get $setting box] x1 y1 x2 y2
    utl::info FLW 972 [format "%s: %d registers and %d clock gates in %.2f x %.2f um" \
        $place $registers $gates [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}
