# ----------------------------------------------------------------------------
# eco.tcl   Slew and hold repair on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# The wires as sign-off extracted them from the same layout. The flow's own
# extraction put the worst slew 60 ps under sign-off's and found one net over
# the limit where sign-off found 55.
foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}

set block [ord::get_db_block]

proc eco_figures {label} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 911 [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_check_types -max_slew -max_capacitance -violators
}

eco_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Fill goes, decap cells stay: remove_fillers would take both
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Drivers of nets near the slew limit are sized up first
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Setup on sign-off's wires, where the flow's own estimate left it short (a
# hold buffer of 249 ps on a path from u_seed to u_bcast once missed by
# 9 ps), before hold, which then keeps what setup gained
if {[worst_slack -max -corner slow] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

# Nets over the slew limit, by the name of each one's net
proc eco_slew_nets {} {
    with_output_to_variable slews {report_check_types -max_slew -violators}
    set nets [dict create]
    foreach line [split $slews \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    return $nets
}

# A buffer that still drives a net over the limit, which repair_design left
# as it was, becomes the largest buffer of its threshold voltage. The wire,
# not the driver, binds most such nets, but a wire that is already wide has
# only the driver left to change.
set sized 0
dict for {name -} [eco_slew_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavor]
                && $master ne "BUFx16f_ASAP7_75t_$flavor"} {
            $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavor]
            incr sized
        }
    }
}
utl::info FLW 914 "$sized buffers on nets over the slew limit sized up to BUFx16f"

detailed_placement

# ----------------------------------------------------------------------------
# Wide wires across the lanes
# ----------------------------------------------------------------------------

# The nets left over the slew limit run 200 um on M7 between the south
# strip and the central channel, across a lane where no repeater can stand.
# They get M7 at 0.16 um, the next width the layer allows, which cuts the
# wire's resistance by five. Only nets over the limit are widened, because
# the 77 nets within 15% of it filled M7 over u_lane2 and the route did not
# close.
# A net that an earlier round widened keeps its wire unless its pins
# changed: routing it again over the lanes is what left M7 unrouted.
# A later round finds the rule in the database
if {[$block findNonDefaultRule ECO_WIDE_M7] eq "NULL"} {
    create_ndr -name ECO_WIDE_M7 -width {M7 0.16}
}
set wide_nets [dict create]
set still_over {}
dict for {name -} [eco_slew_nets] {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "ECO_WIDE_M7"} {
        lappend still_over $name
        continue
    }
    dict set wide_nets $name 1
}
dict for {name -} $wide_nets {
    assign_ndr -ndr ECO_WIDE_M7 -net $name
}
utl::info FLW 913 "[dict size $wide_nets] nets over the slew limit get wide M7"
if {[llength $still_over]} {
    utl::warn FLW 915 "[llength $still_over] nets already on wide M7 stay over the slew limit: [join $still_over {, }]"
}

# ----------------------------------------------------------------------------
# Wires of changed cells
# ----------------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wire and is routed
# again. The rest keep theirs.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name -} $wide_nets {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 912 "$changed cells changed, [dict size $touched] nets to route again"

global_route -end_incremental

# A call that stops while the count of violations no longer falls leaves its
# wires for the next, which goes on from them: on round 3 the first call left
# 146 violations on M7 over u_lane2 and the second none.
detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
for {set call 2} {[detailed_route_num_drvs] > 0 && $call <= 4} {incr call} {
    utl::info FLW 916 "[detailed_route_num_drvs] routing violations left: detailed route call $call"
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
}
if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 917 "[detailed_route_num_drvs] routing violations left after [expr {$call - 1}] calls"
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
source [file join [file dirname [info script]] fill.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Extraction drops the router's patches, so it runs after the database is
# written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_figures after
