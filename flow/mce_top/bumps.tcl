# ----------------------------------------------------------------------------
# bumps.tcl   Supply pins under the flip-chip bumps
# ----------------------------------------------------------------------------

# Stacks whose cut rows do not match are taken out first
source [file join [file dirname [info script]] stacks.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m9    [$tech findLayer M9]

# VDD and VSS bumps alternate on a square grid of 28.3 um, so each rail
# repeats every 40 um along the diagonals. The array is centred on the die
# and keeps 8 um from its edges.
set bump_pitch 28.3
set pad_length 16.0
set edge_clear 8.0

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - 2 * $edge_clear) / $bump_pitch) + 1}]
set rows    [expr {int(($die_height - 2 * $edge_clear) / $bump_pitch) + 1}]
set west  [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set south [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# M9 straps of each rail
# ----------------------------------------------------------------------------

proc m9_straps {net layer} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $straps
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set counts [dict create VDD 0 VSS 0]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set straps [m9_straps $net $m9]
    if {![llength $straps]} {
        utl::error FLW 981 "$rail has no M9 straps"
    }

    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $rail]
    }
    $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial

    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {(($column + $row) % 2 == 0) != ($rail eq "VDD")} {
                continue
            }
            set x [expr {round(($west + $column * $bump_pitch) * $dbu)}]
            set y [expr {round(($south + $row * $bump_pitch) * $dbu)}]

            # The strap of this rail nearest the bump carries its pin
            set best {}
            set best_distance 0
            foreach strap $straps {
                lassign $strap x1 x2 y1 y2
                if {$y < $y1 || $y > $y2} {
                    continue
                }
                set distance [expr {abs(($x1 + $x2) / 2 - $x)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $strap
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                utl::error FLW 982 "no $rail strap under the bump at column $column, row $row"
            }

            lassign $best x1 x2 y1 y2
            set half [expr {round($pad_length * $dbu / 2)}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 $x1 [expr {max($y - $half, $y1)}] $x2 [expr {min($y + $half, $y2)}]
            $pin setPlacementStatus FIRM
            dict incr counts $rail
        }
    }
}

utl::info FLW 983 [format "bumps: %d x %d at %.1f um, %d VDD and %d VSS pins on M9" \
    $columns $rows $bump_pitch [dict get $counts VDD] [dict get $counts VSS]]
