# ----------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its lanes
# ----------------------------------------------------------------------------

# One corner and one mode a session, since with several corners loaded the
# lanes' SRAMs and generated latencies mix them
set corner $::env(FLAT_CORNER)
set mode   $::env(SIGNOFF_MODE)
set_thread_count 4

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mce_top

read_spef $::env(TOP_SPEF)
set lanes 0
foreach inst [get_cells -filter "ref_name == mce_lane" *] {
    read_spef -path [get_full_name $inst] $::env(LANE_SPEF)
    incr lanes
}
if {$lanes != 8} {
    error "expected 8 lanes in the top netlist, found $lanes"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack_of {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc endpoint_of {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "-"
    }
    return [get_full_name [get_property [lindex $paths 0] endpoint]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-6s %10s %12s %10s %12s  %s" $mode $corner \
    [slack_of max] [format %.1f [total_negative_slack -max]] \
    [slack_of min] [format %.1f [total_negative_slack -min]] \
    "[endpoint_of max] | [endpoint_of min]"]
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(PATHS_FILE)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(PATHS_FILE)
puts "flat timing $mode $corner: setup [slack_of max] ps, hold [slack_of min] ps"
