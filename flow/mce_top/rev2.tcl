# ----------------------------------------------------------------------------
# rev2.tcl   Revision 2 in metal on the routed release 1.2 top: the edit
# ----------------------------------------------------------------------------

# The change is made in three sessions. This one joins the spare gates on the
# routed release 1.2 database and takes the wires off the nets whose pins
# change; rev2_route.tcl routes those nets alone, in a session read from the
# DEF in which every other net is held as special wiring; rev2_splice.tcl
# puts the new wires into this session's database. So the router can move no
# wire that the change does not own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(REV2_SOURCE)/6_final.odb ../$::env(REV2_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Every cell's master and place, to show at the end that none changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instance names carry the netlist's escapes (lane_enable_q\[0\]$_SDFFE_PP1P_)
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 970 "[llength $found] registers match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 971 "[plain_name $inst] has no net on $pin"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 972 "net [plain_name $net] has no driving cell"
}

# The cell that drives a net, which must be of the function named
proc driver_of {net function} {
    set inst [net_driver $net]
    set master [[$inst getMaster] getName]
    if {![string match ${function}x* $master]} {
        utl::error FLW 973 "[plain_name $net] is driven by $master, $function expected: the 1.2 netlist differs from the one this change was derived from"
    }
    return $inst
}

# A net traced back through buffers and inverters to the register output that
# it carries, with the count of inversions on the way
proc trace_source {net} {
    set inversions 0
    while 1 {
        set inst [net_driver $net]
        set master [[$inst getMaster] getName]
        if {[string match INVx* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)[0-9]*x} $master]} {
            return [list $inst $inversions]
        }
        set net [pin_net $inst A]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {inst1 inst2} {
    lassign [center $inst1] x1 y1
    lassign [center $inst2] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# A spare is free while its output is open and every input sits on its
# group's tie cells
proc tie_kind {net} {
    set master [[[net_driver $net] getMaster] getName]
    if {[string match TIELO* $master]} {
        return lo
    }
    if {[string match TIEHI* $master]} {
        return hi
    }
    return ""
}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [tie_kind $net] eq ""} {
            return 0
        }
    }
    return 1
}

# Gates that give a AND b, with the inputs that stay on their ties: a zero
# on the unused product term of an AO, a zero beside each input of an OA
set and_forms {
    AND2 {A B {}}
    AO21 {A1 A2 {B lo}}
    AO22 {A1 A2 {B1 hi B2 lo}}
    OA21 {B A1 {A2 lo}}
    OA22 {A2 B2 {A1 lo B1 lo}}
}

set used [dict create]
set spare_report {}

# The nearest free spare of the given functions to a cell
proc nearest_spare {functions target} {
    global used
    set best ""
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {![string match spare_* $name] || [dict exists $used $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set function [lindex [split $master x] 0]
        if {$function ni $functions || ![spare_is_free $inst]} {
            continue
        }
        set distance [distance_um $inst $target]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "no free spare of [join $functions {, }] is left"
    }
    dict set used [plain_name $best] 1
    return [list $best $best_distance]
}

set touched [dict create]
set held_nets {}
set left_pins [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Moves a pin to another net; both nets are routed again. Spares and their
# tie nets are dont_touch, which is lifted for the edit and set again.
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach wired [list [$iterm getNet] $net] {
        if {$wired ne "NULL" && [$wired isDoNotTouch]} {
            $wired setDoNotTouch 0
            lappend ::held_nets $wired
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        dict lappend ::left_pins [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}

proc output_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    reconnect $inst Y $net
    return $net
}

proc check_tie {inst pin kind} {
    set net [pin_net $inst $pin]
    if {[tie_kind $net] ne $kind} {
        utl::error FLW 975 "spare [plain_name $inst] has $pin on [plain_name $net], a tie to $kind expected"
    }
}

proc report_spare {inst distance target purpose} {
    global spare_report
    set line [format "%-34s %-22s %7.1f um from %s (%s)" [plain_name $inst] [[$inst getMaster] getName] \
        $distance [plain_name $target] $purpose]
    lappend spare_report $line
    utl::info FLW 976 $line
}

# ----------------------------------------------------------------------------
# ID: 0x4D434531 to 0x4D434532
# ----------------------------------------------------------------------------

# The read register's bit 0 loads the ID's bit through an AO221 and an
# inverter, D0 = !(QN0 & hold | !read0 & load_read | zero), where
# zero = !is_id & load_local | reset, an AO21 shared by every bit whose ID bit
# is one. Bit 1 has no local term. Revision 2 swaps the two: bit 0 also drops
# to zero on load_local, D0 = NOR(that AO221, load_local), and bit 1 takes the
# form of the old bit 0 on its own data, NOR(AO22(QN1, hold, !read1,
# load_read), zero).
set rdata0 [find_register {^u_csr/rdata_q\[0\]}]
set rdata1 [find_register {^u_csr/rdata_q\[1\]}]
set read1  [find_register {^u_csr_cdc/read_data_q\[1\]}]

set inverter [driver_of [pin_net $rdata0 D] INV]
set sum0     [pin_net $inverter A]
set ao221    [driver_of $sum0 AO221]
if {[[pin_net $ao221 A1] getName] ne [[pin_net $rdata0 QN] getName]} {
    utl::error FLW 977 "the AO221 of ID bit 0 does not hold its register on A1"
}
set hold      [pin_net $ao221 A2]
set load_read [pin_net $ao221 B2]
set zero      [pin_net $ao221 C]
set local_or  [driver_of $zero AO21]
set load_local [pin_net $local_or A2]

# The data term of bit 0 must carry the read register's QN, so that bit 1
# takes its own QN in the same polarity
lassign [trace_source [pin_net $ao221 B1]] source inversions
if {![regexp {^u_csr_cdc/read_data_q\[0\]} [plain_name $source]] || $inversions % 2} {
    utl::error FLW 978 "ID bit 0 reads [plain_name $source] through $inversions inversions"
}
set not_read1 [pin_net $read1 QN]

lassign [nearest_spare NOR2 $rdata0] nor_bit0 distance
report_spare $nor_bit0 $distance $rdata0 "ID bit 0, NOR of the AO221 and load_local"
reconnect $nor_bit0 A $sum0
reconnect $nor_bit0 B $load_local
reconnect $rdata0 D [output_net $nor_bit0 rev2_id_bit0]

lassign [nearest_spare AO22 $rdata1] ao_bit1 distance
report_spare $ao_bit1 $distance $rdata1 "ID bit 1, hold and read terms"
reconnect $ao_bit1 A1 [pin_net $rdata1 QN]
reconnect $ao_bit1 A2 $hold
reconnect $ao_bit1 B1 $not_read1
reconnect $ao_bit1 B2 $load_read
set terms1 [output_net $ao_bit1 rev2_id_bit1_terms]

lassign [nearest_spare NOR2 $rdata1] nor_bit1 distance
report_spare $nor_bit1 $distance $rdata1 "ID bit 1, NOR of the terms and zero"
reconnect $nor_bit1 A $terms1
reconnect $nor_bit1 B $zero
reconnect $rdata1 D [output_net $nor_bit1 rev2_id_bit1]

# ----------------------------------------------------------------------------
# LANE_ENABLE: reset value 0xFF to 0x00
# ----------------------------------------------------------------------------

# Each bit's D comes from an AOI22 that gives one in reset. Revision 2 takes
# AND(reset_n, old D), which is the old next state out of reset and zero in
# it. reset_n is the core reset register's true output, taken where the bit's
# own logic already reads it.
set reset_register [find_register {^core_rst_q}]
set reset_nets [dict create]
set frontier [list [list [pin_net $reset_register QN] 1]]
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    if {$inversions % 2 == 0} {
        dict set reset_nets [$net getName] $net
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF|HB)[0-9]*x} $master -> kind]} {
            set next [pin_net [$iterm getInst] Y]
            lappend frontier [list $next [expr {$inversions + ($kind eq "INV")}]]
        }
    }
}

# The reset nets in the fan-in of a D input
proc resets_in_cone {net} {
    global reset_nets
    set found [dict create]
    set level [list $net]
    for {set depth 0} {$depth < 5} {incr depth} {
        set next {}
        foreach candidate $level {
            if {[dict exists $reset_nets [$candidate getName]]} {
                dict set found [$candidate getName] $candidate
            }
            set driver [net_driver $candidate]
            if {[[$driver getMaster] getType] ne "CORE" || [string match SDF* [[$driver getMaster] getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    return $found
}

# Every bit takes the reset net of fewest pins in bit 0's fan-in, which each
# bit must also read. A net with few pins keeps its wire short, where the
# bits' own buffered reset runs to 41 pins on M5 and M6 and would take those
# layers into the change.
set bit0 [find_register {^u_core_regs/lane_enable_q\[0\]}]
set reset_n ""
dict for {name net} [resets_in_cone [pin_net $bit0 D]] {
    if {$reset_n eq "" || [llength [$net getITerms]] < [llength [$reset_n getITerms]]} {
        set reset_n $net
    }
}
if {$reset_n eq ""} {
    utl::error FLW 979 "no core reset in the fan-in of [plain_name $bit0]"
}

set lane_bits 0
foreach bit {0 1 2 3 4 5 6 7} {
    set register [find_register "^u_core_regs/lane_enable_q\\\[$bit\\\]"]
    set old_d [pin_net $register D]
    driver_of $old_d AOI22
    if {![dict exists [resets_in_cone $old_d] [$reset_n getName]]} {
        utl::error FLW 985 "LANE_ENABLE bit $bit does not read [plain_name $reset_n]"
    }

    lassign [nearest_spare [dict keys $and_forms] $register] spare distance
    set function [lindex [split [[$spare getMaster] getName] x] 0]
    lassign [dict get $and_forms $function] pin_a pin_b ties
    foreach {pin kind} $ties {
        check_tie $spare $pin $kind
    }
    report_spare $spare $distance $register "LANE_ENABLE bit $bit, $function as AND of [plain_name $reset_n] and [plain_name $old_d]"
    reconnect $spare $pin_a $reset_n
    reconnect $spare $pin_b $old_d
    reconnect $register D [output_net $spare rev2_lane_enable_d$bit]
    incr lane_bits
}

foreach net $held_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Nets to route, and checks
# ----------------------------------------------------------------------------

# A net that the change alters keeps the part of its wire that still joins
# the pins it keeps: only the branches that led to pins that left it are cut,
# back to where they leave the rest. A net left with fewer than two pins loses
# its wire. New nets have none. Fill, decap and every other wire stay.
#
# The wire is read as the router wrote it, one segment, via or patch a path.
# Each element is {seg LAYER X1 Y1 EXT1 X2 Y2 EXT2}, {via LAYER X Y VIA} with
# LAYER the one it was drawn from, or {rect LAYER X Y DX1 DY1 DX2 DY2}.
proc wire_elements {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set elements {}
    set layer ""
    set last ""
    set ids [dict create]
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            lassign [dict get $ids [$decoder getJunctionValue]] layer last
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            if {$op == $::odb::dbWireDecoder_POINT} {
                set point [list {*}[$decoder getPoint] ""]
            } else {
                set point [$decoder getPoint_ext]
            }
            if {$last ne ""} {
                lappend elements [list seg [$layer getName] {*}$last {*}$point]
            }
            set last $point
            dict set ids [$decoder getJunctionId] [list $layer $last]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lappend elements [list via [$layer getName] [lindex $last 0] [lindex $last 1] $via]
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            dict set ids [$decoder getJunctionId] [list $layer $last]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lappend elements [list rect [$layer getName] [lindex $last 0] [lindex $last 1] {*}[$decoder getRect]]
        } else {
            utl::error FLW 960 "net [plain_name $net]: wire step $op is not one that this script reads"
        }
    }
    return $elements
}

# The metal of an element, as boxes {LAYER X1 Y1 X2 Y2}: a segment or a via's
# landing as wide as the layer's wire, a patch as drawn
proc half_width {name} {
    return [expr {[[[[ord::get_db] getTech] findLayer $name] getWidth] / 2}]
}

proc element_boxes {element} {
    lassign $element kind layer x y
    switch $kind {
        seg {
            lassign $element - - x1 y1 - x2 y2
            set h [half_width $layer]
            return [list [list $layer [expr {min($x1, $x2) - $h}] [expr {min($y1, $y2) - $h}] \
                                      [expr {max($x1, $x2) + $h}] [expr {max($y1, $y2) + $h}]]]
        }
        via {
            set via [lindex $element 4]
            set boxes {}
            foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
                set h [half_width [$end getName]]
                lappend boxes [list [$end getName] [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}]]
            }
            return $boxes
        }
        rect {
            lassign $element - - - - dx1 dy1 dx2 dy2
            return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

proc boxes_meet {boxes_a boxes_b} {
    foreach ra $boxes_a {
        lassign $ra la ax1 ay1 ax2 ay2
        foreach rb $boxes_b {
            lassign $rb lb bx1 by1 bx2 by2
            if {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

# A pin's shapes, as boxes
proc pin_boxes {iterm} {
    set boxes {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# The pins among those given whose metal an element's metal meets
proc lands_on {boxes pins} {
    set found {}
    dict for {iterm shapes} $pins {
        if {[boxes_meet $boxes $shapes]} {
            lappend found $iterm
        }
    }
    return $found
}

proc write_elements {net elements} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tech [[ord::get_db] getTech]
    foreach element $elements {
        lassign $element kind layer x y
        $encoder newPath [$tech findLayer $layer] ROUTED
        switch $kind {
            seg {
                lassign $element - - x1 y1 e1 x2 y2 e2
                $encoder addPoint $x1 $y1 {*}$e1
                $encoder addPoint $x2 $y2 {*}$e2
            }
            via {
                $encoder addPoint $x $y
                set via [lindex $element 4]
                if {[string match *dbTechVia* $via]} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
            rect {
                $encoder addPoint $x $y
                $encoder addRect {*}[lrange $element 4 7]
            }
        }
    }
    $encoder end
}

# Whether the given elements stay one piece without element i: a via that
# lands on a pin that left may sit where the wires that it joins meet anyway
proc joined_without {i elements live boxes} {
    set seen [list [lindex $elements 0]]
    set frontier $seen
    while {[llength $frontier]} {
        set k [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach j $live {
            if {$j != $i && $j ni $seen && [boxes_meet [lindex $boxes $k] [lindex $boxes $j]]} {
                lappend seen $j
                lappend frontier $j
            }
        }
    }
    foreach j $elements {
        if {$j ni $seen} {
            return 0
        }
    }
    return 1
}

set kept_report {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength [$net getBTerms]]} {
        utl::error FLW 961 "net [plain_name $net] reaches a port, which this script does not cut"
    }
    foreach iterm $pins {
        if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
            utl::error FLW 961 "net [plain_name $net] reaches a block's pin, which this script does not cut"
        }
    }
    set left [dict create]
    if {[dict exists $left_pins $name]} {
        foreach iterm [dict get $left_pins $name] {
            dict set left $iterm [pin_boxes $iterm]
        }
    }
    set staying [dict create]
    foreach iterm $pins {
        dict set staying $iterm [pin_boxes $iterm]
    }
    set elements [wire_elements $net]
    if {[llength $pins] < 2} {
        odb::dbWire_destroy [$net getWire]
        lappend kept_report [format "%-34s %3d of %3d wire elements kept (%d pin left)" [plain_name $net] 0 [llength $elements] [llength $pins]]
        continue
    }

    # Elements on a pin that stays hold; every other element that meets one
    # other element or none goes, and so does one on a pin that left whose
    # neighbours meet without it, until none does. That cuts each branch to a
    # pin that left back to where it leaves the rest.
    set boxes {}
    set anchors [dict create]
    set live {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        lappend boxes [element_boxes [lindex $elements $i]]
        if {[llength [lands_on [lindex $boxes $i] $staying]]} {
            dict set anchors $i 1
        }
        lappend live $i
    }
    set pruning 1
    while {$pruning} {
        set pruning 0
        set next {}
        foreach i $live {
            if {[dict exists $anchors $i]} {
                lappend next $i
                continue
            }
            set neighbours {}
            foreach j $live {
                if {$i != $j && [boxes_meet [lindex $boxes $i] [lindex $boxes $j]]} {
                    lappend neighbours $j
                }
            }
            if {[llength $neighbours] <= 1
                    || ([llength [lands_on [lindex $boxes $i] $left]] && [joined_without $i $neighbours $live $boxes])} {
                set pruning 1
            } else {
                lappend next $i
            }
        }
        set live $next
    }

    # What is kept touches no pin that left, and is one piece
    set reached [dict create]
    foreach i $live {
        if {[llength [lands_on [lindex $boxes $i] $left]]} {
            set pin [lindex [lands_on [lindex $boxes $i] $left] 0]
            utl::error FLW 962 "net [plain_name $net]: the wire kept, [lindex $elements $i], still meets [plain_name [$pin getInst]]/[[$pin getMTerm] getName], which left the net ([dict get $left $pin])"
        }
        foreach iterm [lands_on [lindex $boxes $i] $staying] {
            dict set reached $iterm 1
        }
    }
    if {[llength $live]} {
        set seen [list [lindex $live 0]]
        set frontier $seen
        while {[llength $frontier]} {
            set i [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach j $live {
                if {$j ni $seen && [boxes_meet [lindex $boxes $i] [lindex $boxes $j]]} {
                    lappend seen $j
                    lappend frontier $j
                }
            }
        }
        if {[llength $seen] != [llength $live]} {
            utl::error FLW 962 "net [plain_name $net]: the wire kept falls apart"
        }
    }
    set kept {}
    foreach i $live {
        lappend kept [lindex $elements $i]
    }
    if {[llength $kept]} {
        write_elements $net $kept
    } else {
        odb::dbWire_destroy [$net getWire]
    }
    lappend kept_report [format "%-34s %3d of %3d wire elements kept, %d of %d pins joined, %d pins left" \
        [plain_name $net] [llength $kept] [llength $elements] [dict size $reached] [llength $pins] [dict size $left]]
}
foreach line $kept_report {
    utl::info FLW 963 $line
}

utl::info FLW 980 "[dict size $used] spare gates used, [dict size $touched] nets to route again: [join [lsort [dict keys $touched]] {, }]"

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
    utl::error FLW 982 "$changed cells changed, and [llength [$block getInsts]] cells against [dict size $before]: a metal-only change keeps every cell"
}
utl::info FLW 983 "every cell kept its master and place"

set report [open $::env(REV2_REPORT) w]
puts $report "# spare gates used (cell, master, distance to the register it feeds)"
puts $report [join $spare_report \n]
puts $report "# nets routed again, with the part of their wire that they keep"
puts $report [join [lsort $kept_report] \n]
close $report

# The nets to route, by their names in the database, for the next sessions
set names [open $::env(RESULTS_DIR)/6_0_rev2_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

orfs_write_db $::env(RESULTS_DIR)/6_0_rev2_edit.odb
write_def $::env(RESULTS_DIR)/6_0_rev2_edit.def
