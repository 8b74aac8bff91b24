# ----------------------------------------------------------------------------
# report_place.tcl   Placed top: timing, areas and floorplan checks
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set report [open $::env(REPORT_FILE) w]
set faults {}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fault {text} {
    global faults
    lappend faults $text
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set lanes {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        fault "u_lane$index missing"
        continue
    }
    lappend lanes $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "u_lane$index is [$inst getOrient], not R0"
    }
    # Lane pins land on the top's M3 and M5 tracks only from a column on 0.144 um
    if {([$box xMin] % round(0.144 * $dbu)) != 0} {
        fault "u_lane$index at x [um [$box xMin]] is off the 0.144 um pin grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "u_lane$index is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "u_lane$index lies outside the core"
    }
    set expected_row [expr {$index < 4 ? "south" : "north"}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$centre < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    if {$row ne $expected_row} {
        fault "u_lane$index is in the $row row"
    }
}

# Neighbours west to east in a row, and the rows one above the other
proc gap {a b axis} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$axis eq "x"} {
        return [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    }
    return [um [expr {[$box_b yMin] - [$box_a yMax]}]]
}

set channels {}
if {[llength $lanes] == 8} {
    foreach row {0 4} {
        for {set column 0} {$column < 3} {incr column} {
            set west [lindex $lanes [expr {$row + $column}]]
            set east [lindex $lanes [expr {$row + $column + 1}]]
            lappend channels [list "[$west getName]-[$east getName]" [gap $west $east x]]
        }
    }
    for {set column 0} {$column < 4} {incr column} {
        set south [lindex $lanes $column]
        set north [lindex $lanes [expr {$column + 4}]]
        lappend channels [list "[$south getName]-[$north getName]" [gap $south $north y]]
    }
    foreach channel $channels {
        lassign $channel pair width
        if {$width <= 0} {
            fault "lanes $pair overlap"
        } elseif {$width > 12.0} {
            fault "channel $pair is [format %.3f $width] um, over 12 um"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stream {job_valid job_ready}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend stream "job_data\[$bit\]"
}
lappend stream result_valid result_ready result_last
for {set bit 0} {$bit < 128} {incr bit} {
    lappend stream "result_data\[$bit\]"
}

set die [$block getDieArea]
set previous -1
foreach name $stream {
    set place [pin_place $block $name]
    if {![llength $place]} {
        fault "pin $name not placed"
        continue
    }
    lassign $place x y
    if {$y != [$die yMin] && [um [expr {$y - [$die yMin]}]] > 0.5} {
        fault "pin $name is not on the south edge"
    }
    if {$x <= $previous} {
        fault "pin $name is out of the frozen order"
    }
    set previous $x
}

set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach name {core_clk core_rst_n} {
    lassign [pin_place $block $name] x y
    if {abs([um $x] - $middle) > 5.0 || [um [expr {$y - [$die yMin]}]] > 0.5} {
        fault "pin $name is not at the middle of the south edge"
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(csr_|reg_clk|reg_rst_n|scan_)} $name]} {
        lassign [pin_place $block $name] x y
        if {$x eq "" || [um [expr {$x - [$die xMin]}]] > 0.5} {
            fault "pin $name is not on the west edge"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fault "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "$net grid: $message"
    }
}

# ----------------------------------------------------------------------------
# Cells not to use
# ----------------------------------------------------------------------------

# Spare cells are placed by name and their masters are held by the spare
# check below, the delay cell among them
set barred 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        # Scan and clock-gate cells come from the swap and the RTL only
        if {[string match $pattern $master] && ![string match {SDF*} $pattern] && ![string match {ICG*} $pattern]} {
            incr barred
            break
        }
    }
}
if {$barred} {
    fault "$barred instances of cells not to use"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin eq "NULL"} {
                    set clock_pin [$inst findITerm A]
                }
                if {$clock_pin ne "NULL"} {
                    set next [$clock_pin getNet]
                }
                break
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and outputs that a net reaches through buffers and inverters
proc chain_sinks {net} {
    set queue [list $net]
    set seen {}
    set sinks {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {$master eq "mce_lane" && [string match scan_in* $pin]} {
                lappend sinks [list lane $inst $pin]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set chain_lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "chain $chain has no scan input"
        continue
    }
    set clock [expr {$chain < 16 ? "core_clk" : "reg_clk"}]
    set expected_lanes {}
    if {$chain < 16} {
        set first [expr {2 * ($chain % 2)}]
        set expected_lanes [list "u_lane[expr {$chain / 2}] scan_in\[$first\]" "u_lane[expr {$chain / 2}] scan_in\[[expr {$first + 1}]\]"]
    }
    set net [$bterm getNet]
    set flops 0
    set lanes_seen {}
    set last_flop ""
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            fault "chain $chain splits or stops after $flops flops ([llength $sinks] next stages)"
            break
        }
        lassign [lindex $sinks 0] kind object pin
        if {$kind eq "port"} {
            set ended $object
            break
        }
        if {$kind eq "lane"} {
            lappend lanes_seen "[$object getName] $pin"
            set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
            set last_flop ""
        } else {
            incr flops
            if {[clock_port [$object findITerm CLK]] ne $clock} {
                fault "chain $chain holds [$object getName], which is not on $clock"
            }
            set net [[$object findITerm QN] getNet]
            set last_flop [$object getName]
        }
        if {$net eq "NULL"} {
            fault "chain $chain is open after $flops flops"
            break
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        fault "chain $chain ends on $ended"
    }
    if {$lanes_seen ne $expected_lanes} {
        fault "chain $chain passes lane chains {$lanes_seen}, not {$expected_lanes}"
    }
    if {[string match *stage1_q* $last_flop]} {
        fault "chain $chain ends on the synchronizer stage $last_flop"
    }
    lappend chain_lengths $flops
}

# ----------------------------------------------------------------------------
# Placement and regions
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fault "check_placement: $message"
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}

# Row area and standard-cell area inside a box, in um2
proc fill_of {block box} {
    lassign $box x1 y1 x2 y2
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width  [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
        set height [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + [um $width] * [um $height]}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return [list $rows $cells]
}

set areas {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set outside 0
    set members [$region getRegionInsts]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        if {$x < [$box xMin] || $y < [$box yMin] || $x + [$master getWidth] > [$box xMax] || $y + [$master getHeight] > [$box yMax]} {
            incr outside
        }
    }
    if {$outside} {
        fault "[$region getName]: $outside of [llength $members] members outside"
    }
    lassign [fill_of $block $bounds] rows cells
    lappend areas [list "[$region getName] registers" [llength $members] $rows $cells]
}

# Whole strip and channel, taps and buffers included
set south_lane [$block findInst u_lane0]
set north_lane [$block findInst u_lane4]
if {$south_lane ne "NULL" && $north_lane ne "NULL"} {
    set strip [list [$core xMin] [$core yMin] [$core xMax] [[$south_lane getBBox] yMin]]
    set central [list [$core xMin] [[$south_lane getBBox] yMax] [$core xMax] [[$north_lane getBBox] yMin]]
    lassign [fill_of $block $strip] rows cells
    set areas [linsert $areas 0 [list "south strip" - $rows $cells]]
    lassign [fill_of $block $central] rows cells
    lappend areas [list "central channel" - $rows $cells]
}
foreach place {south_strip central_channel} {
    if {[$block findRegion $place] eq "NULL"} {
        fault "region $place missing"
    }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Groups of the Magdalena-MCE Floorplan and Clocking, section 8.1, by place,
# with the clock of their flops. A group counts when all its cells stand in
# the place's area and its flops hang on the right clock and on no chain.
source [file join [file dirname [info script]] .. spare_cells.tcl]
set spare_places {register_block 3 reg_clk south_strip 12 core_clk central_channel 12 core_clk}
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_([a-z_]+?)_([0-9]+))_([a-z0-9_]+)$} [$inst getName] -> group place index role]} {
        dict lappend spare_groups $group [list $place $role $inst]
    }
}
set spare_table {}
if {$south_lane ne "NULL" && $north_lane ne "NULL"} {
    foreach {place expected clock} $spare_places {
        set area [expr {$place eq "central_channel" ? $central : $strip}]
        lassign $area x1 y1 x2 y2
        set clock_net [[$block findBTerm $clock] getNet]
        set complete 0
        dict for {group cells} $spare_groups {
            if {[lindex $cells 0 0] ne $place} {
                continue
            }
            set roles [dict create {*}$::spare_cells]
            set good [expr {[llength $cells] == [dict size $roles]}]
            foreach cell $cells {
                lassign $cell - role inst
                lassign [$inst getLocation] x y
                if {![dict exists $roles $role] || [[$inst getMaster] getName] ne [dict get $roles $role]
                        || $x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
                    set good 0
                } elseif {[string match flop* $role]} {
                    set si [[$inst findITerm SI] getNet]
                    if {[[$inst findITerm CLK] getNet] ne $clock_net || $si eq "NULL" || [$si getName] ne "${group}_lo"} {
                        set good 0
                    }
                }
            }
            incr complete $good
        }
        if {$complete < $expected} {
            fault "spares $place: $complete of $expected groups complete and in place"
        }
        lappend spare_table [list $place $complete $expected $clock]
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "flow"}]
puts $report "Placed top in mode $mode, timing by estimated wires and ideal clocks"
set file [open $::env(VIEW_SOURCE)]
set source [read $file]
close $file
set stage [lindex [regexp -inline -line {^stage\s+(\S+)} $source] 1]
if {$stage ne "6_final"} {
    puts $report "Lanes timed by views of an unrouted lane: every figure below is an estimate"
}
foreach line [split [string trim $source] "\n"] {
    puts $report [format "%-34s %s" "lane view [lindex $line 0]" [lrange $line 1 end]]
}
puts $report ""
puts $report [format "%-34s %10s %10s" "Corner" "WNS (ps)" "TNS (ps)"]
foreach corner {slow fast} {
    set wns [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    puts $report [format "%-34s %10.1f %10.1f" "setup $corner" $wns $tns]
}
foreach corner {slow fast} {
    set wns [worst_slack -min -corner $corner]
    puts $report [format "%-34s %10.1f" "hold $corner" $wns]
}
set slow_wns [worst_slack -max -corner slow]
puts $report [format "%-34s %s" "setup slow within 62 ps" [expr {$slow_wns >= -62.0 ? "met" : "missed"}]]

puts $report ""
puts $report [format "%-34s %8s %12s %12s %8s" "Area" "Members" "Rows (um2)" "Cells (um2)" "Fill"]
foreach area $areas {
    lassign $area name members rows cells
    puts $report [format "%-34s %8s %12.1f %12.1f %7.1f%%" $name $members $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}

puts $report ""
puts $report [format "%-34s %8s %8s %8s" "Spare groups" "Placed" "Planned" "Clock"]
foreach entry $spare_table {
    puts $report [format "%-34s %8d %8d %8s" {*}$entry]
}

puts $report ""
puts $report [format "%-34s %s" "scan chain flops, 0 to 16" $chain_lengths]

puts $report ""
puts $report [format "%-34s %10s" "Channel" "Width (um)"]
foreach channel $channels {
    puts $report [format "%-34s %10.3f" {*}$channel]
}

puts $report ""
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr total_cells
        set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts $report [format "%-34s %10d" "standard cells" $total_cells]
puts $report [format "%-34s %10.1f" "standard-cell area (um2)" $total_area]
puts $report [format "%-34s %.3f x %.3f" "die (um)" [um [$die dx]] [um [$die dy]]]

puts $report ""
if {[llength $faults]} {
    foreach text $faults {
        puts $report "FAULT  $text"
    }
} else {
    puts $report "floorplan checks: no fault"
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $::env(PATHS_FILE)
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $::env(PATHS_FILE)

# In the flow mode, scan_en is timed at the functional period, which neither
# mode of use asks of it. Its paths are set aside here for a second figure.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
    set report [open $::env(REPORT_FILE) a]
    puts $report [format "%-34s %10.1f %10.1f" "setup slow, scan_en set aside" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    close $report
}

if {[llength $faults]} {
    utl::error FLW 999 "[llength $faults] floorplan faults, see $::env(REPORT_FILE)"
}
utl::info FLW 998 "setup WNS at slow [format %.1f $slow_wns] ps; floorplan checks clean"
