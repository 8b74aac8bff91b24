# ----------------------------------------------------------------------------
# lane_views.tcl   Lane abstract and one corner's timing view
# ----------------------------------------------------------------------------

# Only the corner named in VIEW_CORNER is loaded. With several corners in one
# session every view takes the slow clock-to-output, which hides hold at the
# top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] ../mce_lane/rc.tcl]

set stage [file rootname [file tail $::env(LANE_ODB)]]

# ----------------------------------------------------------------------------
# Parasitics and clock
# ----------------------------------------------------------------------------

# Extracted wires once the lane is routed, the flow's own SPEF first
set stem [file rootname $::env(LANE_ODB)]
set spef ""
foreach name [list ${stem}_$::env(VIEW_CORNER).spef $stem.spef] {
    if {[file exists $name]} {
        set spef $name
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    set wires "from [file tail $spef]"
} elseif {[regexp {^[56]_} $stage]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# A tree exists from the clock-tree stage on
if {[regexp {^([4-6])_} $stage]} {
    set_propagated_clock [all_clocks]
    set clock "propagated"
} else {
    set clock "ideal"
}

# The view carries the lane's own clock latency only
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name mce_lane_$::env(VIEW_CORNER) -cell_name mce_lane $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

set note [open $::env(VIEW_LIB).source w]
puts $note "database  $::env(LANE_ODB)"
puts $note "stage     $stage"
puts $note "wires     $wires"
puts $note "clock     $clock"
close $note

utl::info FLW 941 "lane view $::env(VIEW_CORNER) from $stage, wires $wires, clock $clock"
