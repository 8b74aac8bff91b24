# ----------------------------------------------------------------------------
# cts.tcl   Lane clock tree with the banks on the register tree
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The strips beside the banks were held at half density during placement, but
# the legalizer and the filler placement take a partial blockage as full and
# left them empty. Their work is done once the cells stand, so they are
# removed to let the hold buffers of the bank inputs in.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# The platform prices clock wires at about 51 ohm/um. The trunks are routed on
# M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Banks off the clock net
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. The bank clock pins are taken off core_clk here and
# get a leaf buffer of the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne "NULL"} {
            lappend banks $inst
            $pin disconnect
        }
    }
}
if {[llength $banks] != 4} {
    utl::error FLW 941 "expected 4 bank clock pins on core_clk, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters
log_cmd clock_tree_synthesis {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# Banks on the register tree
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A leaf net is driven by a tree buffer and clocks flip-flops. It counts only
# if the buffers above it lead back to core_clk without a clock gate.
proc ungated {net} {
    while {[$net getBTerms] eq ""} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [ungated $net]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    utl::error FLW 942 "no ungated leaf buffer found on the register tree"
}

# Each bank gets its own copy of the nearest leaf buffer, fed from the same
# parent net and placed at the bank pin, because a bank clock pin loads as
# much as 40 flip-flops. A copy placed beside the leaf instead drove up to
# 50 um of wire and clocked the bank 40 ps after the registers.
foreach bank $banks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set name [string map {/ _ . _} [$bank getName]]_clk
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 943 "[$bank getName] clocked by [$buffer getName], a copy of [$best getName]\
        [format %.1f [expr {$best_distance / 1000.0}]] um from the pin"
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Repair and results
# ----------------------------------------------------------------------------

source_step_tcl POST CTS

report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
