# ----------------------------------------------------------------------------
# eco.tcl   Timing repair of the routed lane on sign-off parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that the sign-off files lack (none before the repair) keep the estimate
estimate_parasitics -placement
foreach {corner file} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SIGNOFF)/parasitics/$file.spef
}

proc slack_line {label} {
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 2]
        regexp {worst slack \S+ \S+} $text text
        puts "$label $text"
    }
}
slack_line "before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill goes, decap cells stay: remove_fillers would take both
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Standing cells are locked, so that only new and resized cells move
set masters {}
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

detailed_placement
foreach inst $locked {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a new or resized cell are routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 961 "ECO: $changed new or resized cells"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, fill and results
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 962 "ECO route left violations, listed in $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -placement
foreach {corner file} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SIGNOFF)/parasitics/$file.spef
}
slack_line "after"

# The figures extract the repaired lane afresh
file delete $::env(RESULTS_DIR)/6_final.spef
write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
