# ----------------------------------------------------------------------------
# spares.tcl   Lane spare groups on a regular grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. spare_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A 6 x 12 grid of about 16.5 x 16.3 um puts every cell of the core within
# 16.5 um (Manhattan) of a group, as derived in the Magdalena-MCE Floorplan
# and Clocking, section 8.1
set columns 6
set rows    12

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Banks with the 1 um row halo of the floorplan, and the blockages that hold
# room for the bank hold buffers. A group whose box touches one is left out.
set halo [expr {round(1.0 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The clock net at the port: spare flops hang on the register tree
set clock_net [[$block findBTerm core_clk] getNet]

set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set group_half_x [expr {round(($::spare_row_width / 2.0 + 0.5) * $dbu)}]
set group_half_y [expr {round(1.0 * $dbu)}]

set placed 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set box [list [expr {$x - $group_half_x}] [expr {$y - $group_half_y}] \
                      [expr {$x + $group_half_x}] [expr {$y + $group_half_y}]]
        set clear 1
        foreach keep_out $keep_outs {
            if {[overlaps $box $keep_out]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            incr skipped
            continue
        }
        spare_group [format "spare_grid_r%02d_c%d" $row $column] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_net
        incr placed
    }
}

global_connect
if {[spare_groups_placed spare_] != $placed} {
    utl::error FLW 984 "spare groups incomplete"
}
utl::info FLW 985 "lane spares: $placed groups of [expr {[llength $::spare_cells] / 2}] cells, $skipped grid points in keep-outs"
