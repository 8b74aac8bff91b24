# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placement
# ----------------------------------------------------------------------------

# The pins are fixed before this step, so the flow's placement without pins is
# skipped. A placement by wire length gives the flops their places for the stitch, and
# the timing-driven placement after it starts afresh.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 911 "only $flop_count scan flops for $chain_count chains"
}

# Chain k takes the k-th band of flops from west to east. Inside its band it
# runs north on the west half and back south on the east half, since both of
# its pins sit on the south edge.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band  [lrange $by_x $first $last]
    set half  [expr {[llength $band] / 2}]
    set north [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    lappend chains [concat $north $south]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 912 "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low: drop the tie and hang the port on the last QN
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $scan_out disconnect
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous
    utl::info FLW 913 "scan chain $chain: [llength $members] flops"
}
