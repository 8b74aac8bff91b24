# ----------------------------------------------------------------------------
# figures.tcl   Slack, area and cell figures of one top stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURES_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch -glob $stage {
    4_* {
        estimate_parasitics -placement
    }
    5_1_* {
        estimate_parasitics -global_routing
    }
    default {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $::env(FIGURES_FILE) w]
puts $out [format "%-28s %s" stage $stage]
foreach corner $::env(CORNERS) {
    puts $out [format "%-28s %8.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
    puts $out [format "%-28s %8.1f ps" "setup TNS $corner" [total_negative_slack -max -corner $corner]]
    puts $out [format "%-28s %8.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}
puts $out [format "%-28s %8d" "standard cells" $cells]
puts $out [format "%-28s %8.0f um2" "standard-cell area" $area]
puts $out [format "%-28s %8d" "hold buffers" $hold_buffers]
close $out
