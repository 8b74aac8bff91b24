# ----------------------------------------------------------------------------
# scan_stitch.tcl   Top scan chains through the lanes, by place
# ----------------------------------------------------------------------------

# The pins are fixed before this step, so the flow's placement without pins
# is skipped. A placement by wire length gives the flops their places, and the
# timing-driven placement after it starts afresh.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

if {$core_chains != 16} {
    utl::error FLW 990 "the top needs 17 chains, two for each lane and one for reg_clk"
}

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------

# Port that clocks a pin, traced back through clock gates, buffers and
# inverters
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set next [$clock_pin getNet]
                break
            }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
            break
        }
        set net $next
    }
    return ""
}

set flops {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        utl::error FLW 991 "[$inst getName] is clocked from '$port', neither core_clk nor reg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order by place
# ----------------------------------------------------------------------------

# Nearest neighbour first, from a starting point in database units
proc scan_walk {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        lappend order $member
        set members [lreplace $members $best $best]
        lassign $member - x y
    }
    return $order
}

proc scan_pin_place {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 992 "port $name not found"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------

# Chains 2k and 2k+1 end in lane k. Flops above the south row (the central
# channel) go to the north lanes' chains by x. The rest fill every chain to an
# even length in bands from west to east, each column taking the chains of
# its south lane, then its north lane.
set south_top [[[$block findInst u_lane0] getBBox] yMax]
set core_flops [dict get $flops core_clk]
set total [llength $core_flops]

set strip {}
set channel {}
foreach flop $core_flops {
    if {[lindex $flop 2] > $south_top} {
        lappend channel $flop
    } else {
        lappend strip $flop
    }
}

set members [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set members $chain {strip {} channel {}}
}

set channel [lsort -integer -index 1 $channel]
set north_count [expr {$core_chains / 2}]
for {set part 0} {$part < $north_count} {incr part} {
    set first [expr {$part * [llength $channel] / $north_count}]
    set last  [expr {($part + 1) * [llength $channel] / $north_count - 1}]
    dict set members [expr {$north_count + $part}] channel [lrange $channel $first $last]
}

set band_order {}
for {set column 0} {$column < 4} {incr column} {
    lappend band_order [expr {2 * $column}] [expr {2 * $column + 1}] \
        [expr {$north_count + 2 * $column}] [expr {$north_count + 2 * $column + 1}]
}

set strip [lsort -integer -index 1 $strip]
set assigned 0
set filled 0
foreach chain $band_order {
    incr filled
    set goal [expr {$filled * $total / $core_chains}]
    set own  [llength [dict get $members $chain channel]]
    set want [expr {min(max(0, $goal - $assigned - $own), [llength $strip])}]
    dict set members $chain strip [lrange $strip 0 [expr {$want - 1}]]
    set strip [lrange $strip $want end]
    incr assigned [expr {$want + $own}]
}
if {[llength $strip]} {
    set last_chain [lindex $band_order end]
    dict set members $last_chain strip [concat [dict get $members $last_chain strip] $strip]
}

set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign [scan_pin_place $block "scan_in\[$chain\]"] x y
    set order [scan_walk [dict get $members $chain strip] $x $y]
    if {[llength $order]} {
        lassign [lindex $order end] - x y
    }
    lappend order {*}[scan_walk [dict get $members $chain channel] $x $y]
    dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# Register-clock chain
# ----------------------------------------------------------------------------

lassign [scan_pin_place $block "scan_in\[$core_chains\]"] x y
dict set chains $core_chains [scan_walk [dict get $flops reg_clk] $x $y]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The first stage of a synchronizer takes an asynchronous input, so in shift
# it may feed no flop but its own second stage: each first stage is taken out
# of its chain and put directly ahead of its second stage. No chain then ends
# on a first stage.
proc scan_is_first_stage {member} {
    return [string match *stage1_q* [[lindex $member 0] getName]]
}

set first_stages [dict create]
dict for {chain order} $chains {
    set kept {}
    foreach member $order {
        if {[scan_is_first_stage $member]} {
            set partner [string map {stage1_q stage2_q} [[lindex $member 0] getName]]
            dict set first_stages $partner $member
        } else {
            lappend kept $member
        }
    }
    dict set chains $chain $kept
}

set placed 0
dict for {chain order} $chains {
    set joined {}
    foreach member $order {
        set name [[lindex $member 0] getName]
        if {[dict exists $first_stages $name]} {
            lappend joined [dict get $first_stages $name]
            dict unset first_stages $name
            incr placed
        }
        lappend joined $member
    }
    dict set chains $chain $joined
}
if {[dict size $first_stages]} {
    utl::error FLW 993 "no second stage in any chain for [join [dict keys $first_stages] {, }]"
}

# Every first stage now stands directly ahead of its own second stage
dict for {chain order} $chains {
    set count [llength $order]
    for {set index 0} {$index < $count} {incr index} {
        set member [lindex $order $index]
        if {![scan_is_first_stage $member]} {
            continue
        }
        set partner [string map {stage1_q stage2_q} [[lindex $member 0] getName]]
        set next [lindex $order [expr {$index + 1}]]
        if {$next eq "" || [[lindex $next 0] getName] ne $partner} {
            utl::error FLW 995 "chain $chain: [[lindex $member 0] getName] is not followed by $partner"
        }
    }
}
utl::info FLW 996 "$placed synchronizer first stages put ahead of their second stages"

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A pin that the RTL tied off is freed, and its tie cell removed once it
# drives nothing else.
proc scan_free_iterm {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    scan_drop_tie $net
}

proc scan_drop_tie {net} {
    set loads 0
    set ties {}
    foreach term [$net getITerms] {
        if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
            lappend ties [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach member [dict get $chains $chain] {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }

    # Lane k's chains 0 and 1 close top chain 2k, its 2 and 3 chain 2k+1
    set lane_chains 0
    if {$chain < $core_chains} {
        set lane [$block findInst "u_lane[expr {$chain / 2}]"]
        foreach index [list [expr {2 * ($chain % 2)}] [expr {2 * ($chain % 2) + 1}]] {
            set scan_in [$lane findITerm "scan_in\[$index\]"]
            scan_free_iterm $scan_in
            $scan_in connect $previous
            set previous [scan_output_net $block [$lane findITerm "scan_out\[$index\]"] "[$lane getName]_scan_out_$index"]
            incr lane_chains
        }
    }

    # The RTL ties scan_out low: drop the tie and hang the port on the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        scan_drop_tie $old_net
    }
    $scan_out connect $previous
    utl::info FLW 994 "scan chain $chain: [llength [dict get $chains $chain]] flops, $lane_chains lane chains"
}
