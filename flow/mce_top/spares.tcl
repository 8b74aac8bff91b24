# ----------------------------------------------------------------------------
# spares.tcl   Top spare groups where the top's logic is
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. spare_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Groups in each place, as derived in the Magdalena-MCE Floorplan and
# Clocking, section 8.1
set strip_groups    12
set channel_groups  12
set register_groups 3

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set south_lane [[$block findInst u_lane0] getBBox]
set north_lane [[$block findInst u_lane4] getBBox]

foreach name {south_strip central_channel} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 986 "region $name not found"
    }
    set box [lindex [$region getBoundaries] 0]
    dict set regions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The x extent of the standard cells between two heights
proc logic_extent {block y1 y2} {
    set x1 ""
    set x2 ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y < $y1 || $y >= $y2} {
            continue
        }
        if {$x1 eq "" || $x < $x1} {
            set x1 $x
        }
        if {$x2 eq "" || $x > $x2} {
            set x2 $x
        }
    }
    if {$x1 eq ""} {
        utl::error FLW 987 "no logic found between y [expr {$y1 / 1000.0}] and [expr {$y2 / 1000.0}] um"
    }
    return [list $x1 $x2]
}

# Points spread evenly over an extent, one in the middle of each share
proc spread {x1 x2 count} {
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / double($count)}]
    }
    return $points
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core_clock     [[$block findBTerm core_clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]

# ----------------------------------------------------------------------------
# Register block
# ----------------------------------------------------------------------------

# The reg_clk flops, found from the clock port through at most one clock
# gate. Their groups lie along the diagonal of the flops' box and take
# reg_clk, the others core_clk.
set flops {}
set nets [list $register_clock]
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $inst
            } elseif {[string match ICG* $master]} {
                lappend next [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set nets $next
}
if {![llength $flops]} {
    utl::error FLW 988 "no flops found on reg_clk"
}
set x1 ""
foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$x1 eq ""} {
        lassign [list $x $y $x $y] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
}

# Kept below the strip's region, which no other cell may enter
set strip_floor [expr {[lindex [dict get $regions south_strip] 1] - 3 * $row_height}]
set y2 [expr {min($y2, $strip_floor)}]
set y1 [expr {min($y1, $y2)}]
set register_east $x2
set index 0
foreach x [spread $x1 $x2 $register_groups] y [spread $y1 $y2 $register_groups] {
    spare_group "spare_register_block_$index" [microns $x] [microns $y] $register_clock
    incr index
}

# ----------------------------------------------------------------------------
# South strip and central channel
# ----------------------------------------------------------------------------

# The strip's groups run east of the register block, halfway between the
# core's south edge and the strip's region
lassign [logic_extent $block [$core yMin] [$south_lane yMin]] x1 x2
set x1 [expr {max($x1, $register_east)}]
set strip_y [expr {([$core yMin] + [lindex [dict get $regions south_strip] 1]) / 2}]
set index 0
foreach x [spread $x1 $x2 $strip_groups] {
    spare_group "spare_south_strip_$index" [microns $x] [microns $strip_y] $core_clock
    incr index
}

# The channel's groups alternate between the free rows below and above its
# region, four rows from the region's edge
lassign [dict get $regions central_channel] region_x1 region_y1 region_x2 region_y2
lassign [logic_extent $block [$south_lane yMax] [$north_lane yMin]] x1 x2
set index 0
foreach x [spread $x1 $x2 $channel_groups] {
    if {$index % 2} {
        set y [expr {$region_y2 + 4 * $row_height}]
    } else {
        set y [expr {$region_y1 - 4 * $row_height}]
    }
    spare_group "spare_central_channel_$index" [microns $x] [microns $y] $core_clock
    incr index
}

set expected [expr {$strip_groups + $channel_groups + $register_groups}]
global_connect
if {[spare_groups_placed spare_] != $expected} {
    utl::error FLW 984 "spare groups incomplete"
}
utl::info FLW 985 "top spares: $register_groups groups at the register block, $strip_groups in the south strip,\
    $channel_groups in the central channel, [expr {[llength $::spare_cells] / 2}] cells each"
