# ----------------------------------------------------------------------------
# figures.tcl   Slack, area and cell figures of one layout stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURES_STAGE)
load_design $stage.odb [expr {$stage eq "6_final" ? "6_final.sdc" : "$stage.sdc"}]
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
        set spef $::env(RESULTS_DIR)/$stage.spef
        if {![file exists $spef]} {
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $spef
        }
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst {side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -format end -group_path_count 1]
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            return $slack
        }
    }
    return "none"
}

set out [open $::env(FIGURES_FILE) w]
puts $out [format "%-28s %s" stage $stage]
foreach corner $::env(CORNERS) {
    puts $out [format "%-28s %s ps" "setup slack $corner" [worst max $corner]]
    puts $out [format "%-28s %s ps" "hold slack $corner" [worst min $corner]]
}
foreach {label side} {"setup tns" -max "hold tns" -min} {
    with_output_to_variable text [list report_tns $side -digits 1]
    regexp {(-?[0-9.]+)} $text -> tns
    puts $out [format "%-28s %s ps" $label $tns]
}

set cells 0
set area 0.0
set hold_cells 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
    }
}
puts $out [format "%-28s %d" "standard cells" $cells]
puts $out [format "%-28s %.0f um2" "standard-cell area" $area]
puts $out [format "%-28s %d" "hold buffers" $hold_cells]
close $out
