# ----------------------------------------------------------------------------
# decap.tcl   Decoupling cells in the free rows before detailed routing
# ----------------------------------------------------------------------------

# Each gap of a row keeps four sites free at either end, for the buffers of
# a later repair and for pin access beside its neighbours, and its middle
# takes the widest decap cells that fit. A gap takes the flavour of its
# neighbours, and a gap between two flavours gets none, so that the implant
# layers stay as the fill would leave them. Fill closes the rows after
# routing, as before.

set block [ord::get_db_block]
set db    [ord::get_db]
set keep_sites 4

# Widths in sites, widest first
set decap_sites {10 22 6 14 4 10 2 6 1 4}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cells of each row
# ----------------------------------------------------------------------------

set taken [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [flavour [$master getName]]]
}

# Regions are closed to cells that are not their members, so a decap cell
# inside one joins it
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set count 0
set area  0
set sites_free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells {}
    if {[dict exists $taken $y]} {
        foreach cell [dict get $taken $y] {
            lassign $cell x1 x2
            if {$x2 > [$box xMin] && $x1 < [$box xMax]} {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]

    set cursor [$box xMin]
    set left_flavour ""
    lappend cells [list [$box xMax] [$box xMax] ""]
    foreach cell $cells {
        lassign $cell x1 x2 right_flavour
        set gap [expr {($x1 - $cursor) / $site_width}]
        if {$gap > 0} {
            incr sites_free $gap
        }
        set vt $left_flavour
        if {$vt eq ""} {
            set vt $right_flavour
        } elseif {$right_flavour ne "" && $right_flavour ne $vt} {
            set vt ""
        }
        set room [expr {$gap - 2 * $keep_sites}]
        set x [expr {$cursor + $keep_sites * $site_width}]
        while {$vt ne "" && $room > 0} {
            set fitted 0
            foreach {size width} $decap_sites {
                if {$width <= $room} {
                    set master [$db findMaster DECAPx${size}_ASAP7_75t_$vt]
                    set inst [odb::dbInst_create $block $master DECAP_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    foreach entry $regions {
                        lassign $entry region rx1 ry1 rx2 ry2
                        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
                            $region addInst $inst
                        }
                    }
                    incr count
                    incr area [expr {[$master getWidth] * [$master getHeight]}]
                    set x [expr {$x + $width * $site_width}]
                    set room [expr {$room - $width}]
                    set fitted 1
                    break
                }
            }
            if {!$fitted} {
                break
            }
        }
        if {$x2 > $cursor} {
            set cursor $x2
        }
        set left_flavour $right_flavour
    }
}
global_connect

set dbu [$block getDbUnitsPerMicron]
set free_area [expr {$sites_free * $site_width * [[[lindex [$block getRows] 0] getSite] getHeight]}]
utl::info FLW 991 [format "decap: %d cells, %.1f um2, %.0f%% of the %.1f um2 left free in the rows" \
    $count [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / max($free_area, 1)}] \
    [expr {$free_area / double($dbu * $dbu)}]]
