# ----------------------------------------------------------------------------
# macros.tcl   State SRAMs in two columns at the lane's north end
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
    utl::error FLW 931 "expected 4 fakeram_256x64 banks, found [llength $banks]"
}

set master     [[lindex $banks 0] getMaster]
set ram_width  [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]

# The stacked banks keep twelve M4 tracks apart, so that the edge straps of
# their M4 supply pins never touch and the lower bank's pins stay on track.
set stack_gap 0.576

# Banks 0 and 2 go west and 1 and 3 east, upper row first. The kit puts every
# pin on the bank's west edge, so the west column is mirrored (MY) and both
# columns face the logic between them.
set index 0
foreach inst $banks {
    set column [expr {$index % 2}]
    set row    [expr {$index / 2}]
    set y [expr {$core_north - ($row + 1) * $ram_height - $row * $stack_gap}]
    if {$column == 0} {
        set x $core_west
        set orientation MY
    } else {
        set x [expr {$core_east - $ram_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    incr index
}

# ----------------------------------------------------------------------------
# Room for hold buffers
# ----------------------------------------------------------------------------

# Each bank input may need about five hold buffers near its pin. A strip along
# the pin edge of every column is held at half density so that the placer
# leaves that room free. It starts past the row halo and the end caps, which
# are fixed and may not lie under a blockage.
set strip 4.0
set clear [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]
set column_bottom [expr {$core_north - 2 * $ram_height - $stack_gap}]
set west_edge [expr {$core_west + $ram_width + $clear}]
set east_edge [expr {$core_east - $ram_width - $clear}]
create_blockage -region [list $west_edge $column_bottom [expr {$west_edge + $strip}] $core_north] -max_density 50
create_blockage -region [list [expr {$east_edge - $strip}] $column_bottom $east_edge $core_north] -max_density 50

utl::info FLW 932 "placed [llength $banks] banks of [format %.2f $ram_width] x [format %.2f $ram_height] um"
