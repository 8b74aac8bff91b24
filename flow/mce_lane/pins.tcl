# ----------------------------------------------------------------------------
# pins.tcl   Lane signal pins on the south edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Bits of a bus in index order, or the port itself
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set term [$bterm getName]
        if {$term eq $name} {
            return [list $term]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $term -> base index] && $base eq $name} {
            lappend bits [list $index $term]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 921 "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# Order, west to east
# ----------------------------------------------------------------------------

# Broadcast, control and scan inputs first, then scan outputs, status and
# reduction, each in the order of the top's buses. The clock takes the slot
# nearest the middle.
set west {}
foreach bus {bcast_valid bcast_kind bcast_select bcast_data core_rst_n lane_index scan_en scan_in} {
    lappend west {*}[bus_bits $block $bus]
}
set east {}
foreach bus {scan_out lane_busy lane_error reduce_valid reduce_data} {
    lappend east {*}[bus_bits $block $bus]
}
set data  [concat $west $east]
set middle [expr {[llength $data] / 2}]
set order [linsert $data $middle core_clk]

set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {[llength $order] != [llength $signal_ports]} {
    utl::error FLW 922 "[llength $order] pins ordered for [llength $signal_ports] signal ports"
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Pins alternate between M5 and M3, each snapped to its own tracks, so that
# neighbours on one layer stand two steps apart. The ends keep 3 um clear of
# the corners for the power straps and the SRAM columns' edge rows.
set corner_clear 3.0
set left  [expr {[$die xMin] / double($dbu) + $corner_clear}]
set right [expr {[$die xMax] / double($dbu) - $corner_clear}]
set south [expr {[$die yMin] / double($dbu)}]
set step  [expr {($right - $left) / ([llength $order] - 1)}]

set tracks {M5 {0.012 0.048} M3 {0.009 0.036}}

set index 0
foreach pin $order {
    if {$pin eq "core_clk"} {
        set layer M5
    } else {
        set layer [lindex {M5 M3} [expr {$index % 2}]]
    }
    lassign [dict get $tracks $layer] offset pitch
    set x [expr {$left + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $south] -force_to_die_boundary
    incr index
}
utl::info FLW 923 "placed [llength $order] lane pins on the south edge"
