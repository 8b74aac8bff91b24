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

# The port budgets count from the register nearest the mean clock arrival of
# the top's own registers, as in the top's sign-off, which reads the lanes as
# blocks and leaves their registers out. A register's arrival is taken midway
# between the early and late arrival of its rising edge. The SDC calls this
# procedure where it sets the port delays.
set reference_file [open $::env(REFERENCE_FILE) w]

proc ::flat_port_reference {clock} {
    global reference_file
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_lane* [get_full_name $pin]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![llength $arrivals]} {
        error "flat timing: no register of the top on $clock"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + [lindex $arrival 1]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set nearest [lindex $arrivals 0]
    foreach arrival $arrivals {
        if {abs([lindex $arrival 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
            set nearest $arrival
        }
    }
    lassign $nearest pin time
    puts $reference_file [format "%-8s %-6s %-9s %6d registers, mean %7.1f ps, reference %7.1f ps at %s" \
        $::env(SIGNOFF_MODE) $::env(FLAT_CORNER) $clock [llength $arrivals] $mean $time [get_full_name $pin]]
    return [list -clock $clock -reference_pin $pin]
}

set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
close $reference_file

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
