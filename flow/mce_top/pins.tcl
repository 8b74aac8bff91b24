# ----------------------------------------------------------------------------
# pins.tcl   Engine pins on the south and west edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_west  [expr {[$die xMin] / double($dbu)}]
set die_east  [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]

# Bits of a bus in index order, or the port itself
proc top_bus_bits {block name} {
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
        utl::error FLW 951 "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc top_bus_list {block buses} {
    set pins {}
    foreach bus $buses {
        lappend pins {*}[top_bus_bits $block $bus]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# South edge, west to east
# ----------------------------------------------------------------------------

# The stream order is frozen by the interface. The core clock and reset take
# the two slots at the middle of the edge.
set stream [top_bus_list $block {job_valid job_ready job_data result_valid result_ready result_last result_data}]
set middle [expr {[llength $stream] / 2}]
set south  [linsert $stream $middle core_clk core_rst_n]

# All on M3, which the top's grid leaves free
set corner_clear 2.0
set m3_offset 0.009
set m3_pitch  0.036
set left  [expr {$die_west + $corner_clear}]
set right [expr {$die_east - $corner_clear}]
set step  [expr {($right - $left) / ([llength $south] - 1)}]

set index 0
foreach pin $south {
    set x [expr {$left + $index * $step}]
    set x [expr {$m3_offset + round(($x - $m3_offset) / $m3_pitch) * $m3_pitch}]
    place_pin -pin_name $pin -layer M3 -location [list $x $die_south] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------------

# Scan and the register port stay beside the south strip, below the first
# lane, so that their wires reach the top logic without crossing a lane.
set west [top_bus_list $block {scan_en scan_in scan_out csr_req csr_write csr_addr csr_wdata}]
lappend west reg_clk reg_rst_n
lappend west {*}[top_bus_list $block {csr_ack csr_rdata}]

set west_low  1.0
set west_high 26.5
set m4_offset 0.012
set m4_pitch  0.048
set rise [expr {($west_high - $west_low) / ([llength $west] - 1)}]

set index 0
foreach pin $west {
    set y [expr {$west_low + $index * $rise}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $pin -layer M4 -location [list $die_west $y] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set placed [expr {[llength $south] + [llength $west]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    utl::error FLW 952 "$placed pins placed for $signal_ports signal ports"
}
utl::info FLW 953 "placed [llength $south] pins on the south edge and [llength $west] on the west edge"
